r10t: trials for the fixed outline, the clock tree and the ECO
=============================================================

These trials decided what went into run r10. They ran on the frozen RTL of
run r09, in clones of main under ``/var/cache``, from synthesis to global
routing, with probe sessions on their databases. None of them was routed in
detail except the ECO trial on r09's layout.

Outline and pins (t1)
---------------------

The outline is now fixed at 248.832 x 155.52 um. The floorplan checks passed
on the placed design::

   PASS utilization: 54.37% at the floorplan (cells 10830, macros 9270 um2 in a core of 36970 um2), at least 53%
   PASS outline: die [0.0, 0.0, 248.832, 155.52], config [0.0, 0.0, 248.832, 155.52]
   pins: clk at x 158.880 um over 8818 sinks

The picture of the detailed placement showed the quarter east of the SRAM row
filled by the horizontal lanes and the reference read, where r09 had left it
nearly empty.

After the tree, before repair, hold was -98.5 ps on 1,092 endpoints and the
repair put in 2,954 hold buffers (r09: -71.1 ps, 1,468 endpoints, 2,514
buffers). The chains now run one clock gate at a time, so fewer scan hops
cross between gated branches, but the count of hold buffers did not fall:
the misses moved to causes that a probe of the clock arrivals showed:

::

   latency clk                  n   941 mean 315.4 ps   (ungated registers)
   latency u_gate_front/gate    n  1249 mean 270.9 ps
   latency g_gate_back[0..2]    n  4330 mean 284.8 to 296.8 ps
   latency u_gate_fill/gate     n   547 mean 286.5 ps
   latency g_gate_ref[0..3]     n     4 mean 329.1 ps   (SRAM clock pins)

The front-end registers, which capture the SRAM read data, had their clock
58 ps after the SRAMs and 44 ps before the ungated registers.

Clock balance (t2)
------------------

``flow/clock_balance.tcl`` puts buffers ahead of each gate whose registers
are on average more than the tolerance early. In t2, on t1's placement::

   clock_balance: u_gate_front/gate from 400.2 to 429.2 ps against 428.2 ps, 1 buffers
   clock_balance: g_gate_back[1].u_gate/gate from 410.1 to 437.6 ps against 428.2 ps, 1 buffers

One BUFx4 gives 28 to 30 ps at SS, so the fill gate (11 ps short) overshot by
19 ps with a tolerance of 10 ps, and the tolerance is now 15 ps. Hold
endpoints before repair fell to 1,034 and the buffers to 2,851. Global
routing had no overflow (M2 at 39% of its resources). Setup at global
routing was -146.4 ps before repair and -69.5 ps after it, on
``u_reference_read/read_window`` to ``pair_q[81]``, through ten buffers of
the 514-load select, which the duplicated registers of r10 remove.

A probe of t2's tree before repair listed 748 hold endpoints under 0 ps at
either corner, 187 of them SI pins and 423 D pins: 426 from the stream inputs (``job_data`` to the sequencer
132, ``ref_fill_data`` and ``src_fill_data`` to the fill unit 244), 121 from
the fill unit into the SRAM inputs, and the rest within units. The input
paths come from the port budgets, which count from the mean arrival of the
port registers, while the fill unit's input registers are clocked later than
that mean. The worst was -105.3 ps on ``ref_fill_data[6]``, with the 20 ps
of input margin of the repairs before routing.

Within a gate's registers the tree left up to 65 ps of spread. Its main
cause is the clock split of run r09, which puts buffers in series below a
far driver, so the registers below a split branch come up to three buffers
later than their neighbours::

   launch  ... clkbuf_4_13_0_clk_front  clkbuf_leaf_18_clk_front          134.1 ps
   capture ... clkbuf_4_4_0_clk_front  clksplit_52  clksplit_53  clksplit_54
               clkbuf_leaf_0_clk_front                                    189.9 ps

A split that copies the driver beside itself instead kept every branch at
its depth, but moved the long wires one level up: 16 clock nets stayed over
50 ps in the estimate against 6 with the series buffers, the hold skew only
went from -198.9 to -178.5 ps, and setup before repair was -314 ps. The
series split stays for r10.

ECO on r09's layout
-------------------

The new ECO stage ran on r09's swapped database. It placed two delay cells,
routed their nets and the nets of the eight cells beside them again (26
nets), and read 31.9 GB::

   eco: hold at u_fill/src_stage_data[106]$_DFF_P_/D -3.7 -> 4.2 ps with HB2xp67_ASAP7_75t_R
   eco: hold at u_fill/ref_stage_data[23]$_DFF_P_/D -0.9 -> 5.6 ps with HB2xp67_ASAP7_75t_R
   [INFO DRT-0199]   Number of violations = 271.
   [INFO DRT-0199]   Number of violations = 188.
   [ERROR DRT-1231] Pin u_decision/job_entry\[18\]$_DFFE_PP_/SI does not have access point
   eco: DRT-1231 on u_decision/_00627_, its wire removed

The same pin as in r09 lost its access point after 21 minutes, although its
nets had been routed again. The retry was stopped to free the memory for
r10. Each new cell now keeps two free sites on either side, and a stopped
ECO leaves the swapped database in place and fails ``make signoff``.

Not checked
-----------

No trial reached detailed routing with the new outline, and none ran the
sign-off command. The probes timed the tree with placement parasitics only.
