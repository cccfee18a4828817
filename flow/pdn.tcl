add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, gathered by M5 into the M8 and M9 mesh; M9 holds the pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The default arrays put V6 and V7 cuts 34 nm apart, and the deck wants 45.
# A stack through the 1.6 um M8 strap made M6 pads 1.54 um tall (M6.W.2 allows
# 640 nm) and left the end V7 cuts without M7 enclosure (V7.M7.EN.1), run r07.
# Six rows give 444 nm pads, and the V6 pads enclose the end V7 cuts by 11 nm.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
# likewise V8, whose default array breaks the stream-out check
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supplies are M4 stripes, reached by the core grid's M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

# A register file's M4 supply pins span 8.26 um, so the core grid's M5 pairs
# at 5.4 um cross them once or twice by position: in run r16 the kernel 0
# file had one pair, and the supply drop's worst point (2.52%) sat on it.
# Each register file takes M5 straps of its own, two pairs 1.2 um and 6.6 um
# from its edge (the core grid's straps stop at its halo), joined to its M4
# pins and up to the M8 straps as the core grid's are.
define_pdn_grid -name buffers -voltage_domains CORE -macro -cells {fakeregfile_128x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid buffers -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
