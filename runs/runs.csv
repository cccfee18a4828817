run,stage,vert_taps,cells,area_um2,wns_ps,tns_ps,hold_wns_ps,overflow,drc,note
r01,synthesis,2,72240,9132,,,,,,misses 16x16 throughput (1024 cycles)
r01,synthesis,4,84666,10703,,,,,,chosen
r01,synthesis,8,135833,17212,,,,,,over the 100000 cell ceiling; 12 macros
r02,global placement,4,,,-32.1,-123.0,-11.0,,,res_ready to result counter
r03,global placement,4,80599,11234,-99.2,-1545.0,-10.9,,,SRAM read data to segment aligner
r04,global placement,4,81227,11303,-4.5,-9.7,-13.0,,,read_window select to pair_q
r05,detailed routing,4,,11729,-1.0,-1.0,-3.9,0,,ECO stopped; sign-off --only on the routed database
r06,global routing,4,,,0.7,,10.0,0,,detailed routing killed out of memory
r07,final,4,86642,11710,-34.6,-34.6,-6.0,0,425,first full pass; SIGNOFF FAIL on rtl drc slack electrical
r08,final,4,86107,11681,-58.9,-360.6,-3.0,0,0,make signoff from a clean checkout; SIGNOFF OPEN on slack clocks electrical
r08t,global routing,4,,,13.6,,10.0,0,,trial: clock split after the tree from r08's placement; not routed
r08s,final,4,86107,,3.8,0.0,3.2,0,0,threshold swaps on r08's ECO database; SIGNOFF FAIL on record only; electrical open (1 slew pin)
r09,final,4,85983,11688,7.2,0.0,-3.7,0,0,make signoff from a clean checkout; SIGNOFF OPEN on slack (hold)
r10t,global routing,4,,,-69.5,,10.0,0,,trials on r09's RTL: fixed outline (t1) and clock balance (t2) to global routing; ECO trial on r09's layout stopped on DRT-1231
r10,final,4,87949,12125,12.2,0.0,3.3,0,0,make signoff from a clean clone; restarted twice from the swap stage for port skew; SIGNOFF PASS on --record; own checks miss clock slew (2 pins at SS) stage spread and fanout (1 register)
r11t,swap on r10's routed layout,4,,,12.4,,4.9,,,trials of the stage floor and recovery in the swap stage on r10's routed database: spread 339.0 to 149.9 ps in the swap session; a CTS trial of useful skew on r11's placement moved the arrivals the wrong way and was dropped
r11,final,4,87551,12094,20.8,0.0,0.05,0,0,make signoff in a clean clone of the r11 branch; tree rebuilt once; routed layout finished three times after swap and ECO fixes; SIGNOFF PASS and --release PASS; own checks miss clock slew (fill gate output 93.1 ps at SS) and stage spread (218.8 ps); fanout passes
r12,final,4,87742,12106,21.2,0.0,4.6,0,0,make signoff from a clean clone of the r12 branch in one pass; register-file read clocks earlier and clock split re-estimated; 8 ps hold margin in swap and ECO; SIGNOFF PASS on --record and --release; own checks pass but stage spread (209.2 ps); release 1.0
r13t,detailed route (stopped),4,,,,,,,,rebalanced RTL at placement density 0.62: tree repair from -154 ps of setup with 3920 hold insertions; units 30 to 60% wider than r12; clock split copied the root buffer away from the clk pin (fixed); stopped in detailed routing
r13,final,4,86935,12078,10.3,0.0,7.4,0,0,rebalanced RTL at density 0.70 from a clean clone of 36efeee; swap stage run again with recovery at 225 ps (efe72e0); stage spread 130.8 ps (209.2 in r12); SIGNOFF FAIL on port skew (78.5 ps; three scan-chain end registers), rebuilt and record; not a release
r14,final,4,87212,12208,6.0,0.0,2.1,0,0,window-edge fix; source copy beside each engine; enable copies a pixel; clock split bounded to two levels and balanced both ways; ECO restarts after DRT-1231 and drives a split copy from the buffer output (third ECO pass); stage spread 133.5 ps (m+3 +161.8 to m+5 +295.3); port skew 40.0 ps; SIGNOFF PASS on --record and --release; clock slew misses at one tree-buffer input (67.7 ps at SS); release 1.1
r15p,detailed placement,4,83739,,,,,,,SRAMs flipped so their read-data pins face the core; buffers at quarters of the core; rate selects registered; m+3 +333.8 ps at placement (r14 +182.6); tree trials ct0 to ct6 (runs/r15_place_vt4.rst); the full run of f4eb774 not recorded here
r15t,final,4,,12399,29.4,0.0,-2.8,0,0,the floorplan and margins of f4eb774 with run r14's tree; SIGNOFF FAIL on hold (-2.8 ps at FF at a register file's mask pins after the ECO) and on rebuilt and record (release 1.1's views); setup +29.4 ps; stage spread 142.0 ps in the swap session; wire length 532430 um (r14 622510); not a release
r16,final,4,86348,12251,45.3,0.0,8.0,0,0,release 1.2: one uninterrupted make signoff of e66dad6 at 8 threads; SRAMs flipped; clk tree built by level with gate copies; SIGNOFF PASS on --record and --release; stage spread 170.9 ps (n+2 +190.5 to m+5 +361.4); port skew 28.9 ps; clock slew met at every corner (54.0 ps SS); IR 2.52%; wire 526994 um
r17t,tree stage,4,,,,,,,,trials on r16's placement: read-data buffers per engine (n+2 +110.1 to +134.6 ps at a global-route estimate); register-file clock branch in seven forms (t26g4 taken: n+2 +136.5 to +181.0 ps at the tree stage; n+1 +120.0); strap fit by floorplan dropped for straps in the grid; synthesis found to depend on the checkout path
r17,final,4,86928,12310,34.9,0.0,7.9,0,0,release 1.3: one uninterrupted make signoff of 5685b5c at 8 threads; read-data buffers per engine; register-file clock branch; register-file straps in the grid; SIGNOFF PASS on --record and --release; n+2 +190.5 to +245.0 ps but stage spread 189.3 ps (n+10 +191.1 to m+5 +380.4); port skew 34.6 ps; clock slew 57.2 ps SS; IR 1.93%; wire 532975 um
r18t,tree stage,4,,,,,,,,clock schedule trials: p1 on main's placement (pair_offset +40 digits -70 res_row +45 ps; copies two trunk levels up; predicted spread 110 ps); on the release clone's placement q0 (no schedule 141.2 ps predicted) q1 (copies one level up: 110 ps predicted; taken) q3 (head two levels up) q4 (stopped at the split); derived swap floor on r17's database 270.4 ps
r18a,tree stage,4,,,,,,,,first release run of 6651709: stopped in the tree stage at the split (a gate copy's clock net 52.0 ps); its netlist differs from main's checkout (206 lines of kept-wire buffer names) and repeats at its own path
r18,final,4,88237,12444,41.5,0.0,8.0,0,0,release 1.4: one uninterrupted make signoff of 01b2875 at 8 threads; clock schedule (digits -46.6 res_row +41.5 pair_offset +46.7 ps at the tree stage) and swap floor from the probed top (214.4 ps); stage spread 110.0 ps (n+2 +214.4 to m+5 +324.4) within 120; port skew 38.4 ps; clock slew 55.3 ps SS; SLVT 17.2%; IR 1.93%; wire 535980 um; global placement differed from r18a with the same netlist
r19t,tree stage,4,,,,,,,,release 1.5 trials: repeatable build (Yosys and OpenROAD followed their paths and environment; the sweep destroyed nets by address); T0 scan order by group (predicted 110.0 ps; 1919 hold buffers); T1/T2 stream group -15/-30 ps stopped by the fill gate's enable check; T3 leaf cell stopped at a register-file gate on its own placement; t4 restitch after the tree 463 scan-input buffers but n+10 -134 ps; t5 late port registers moved (release form); t6 later leaves BUFx4f 0.63 mW less
r19a,floorplan,4,,,,,,,,first release attempt of a894a6d with a twin clone: parted at the floorplan (the sweep's handle order); stopped
r19b,detailed routing,4,,,,,,,,release attempt of e3f08d2 with a twin clone: same netlist and DEFs through global routing; port registers up to +70.6 ps at the tree stage; stopped in detailed routing for flow/port_clock.tcl
r19,final,4,87851,12417,46.0,0.0,8.1,0,0,release 1.5: one uninterrupted make signoff of da1387c at 8 threads with a twin clone equal through global routing; scan order by clock group; late port registers moved up the tree; stage spread 107.6 ps (n+2 +192.7 to m+3 +300.3); port skew 31.4 ps; SLVT 6.6%; hold buffers at the tree stage 2149; power 83.1 mW; SIGNOFF PASS on --record and --release
