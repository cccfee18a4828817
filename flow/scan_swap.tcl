# Plain flops become scan flops of the same drive (DFFHQNxN to SDFHxN), with
# the scan enable on scan_en. scan_replace crashes on this platform and the
# scan twin has two pins more, so each flop is rebuilt under its own name.
# Scan inputs are connected by scan_stitch.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_4_floorplan_pdn.odb 2_1_floorplan.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive flavor]} {
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavor}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 911 "scan_swap: no scan twin for $name"
  }
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

# every other register must already be a scan flop or a clock gate
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] ne "NULL" && ![string match SDFH* [$master getName]] \
      && ![string match ICG* [$master getName]]} {
    utl::error FLW 912 "scan_swap: [$inst getName] ([$master getName]) has no scan twin"
  }
}

global_connect
puts "scan_swap: $swapped flops swapped"
write_db $::env(RESULTS_DIR)/2_floorplan.odb
