source $::env(FLOW_DIR)/common.tcl

load_stage 2_pdn

# Each plain flop becomes the scan flop of the same drive, under its own name.
# The scan input stays open until the chains are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [port_net $SCAN_ENABLE]
set swapped 0
set kept 0
set scan_masters {}
foreach master [concat {*}[lmap library [$db getLibs] {$library getMasters}]] {
  set name [$master getName]
  foreach {plain scan} $SCAN_SWAP {
    if {[string match ${plain}_* $name]} {
      set twin [$db findMaster [string map [list $plain $scan] $name]]
      if {$twin eq "NULL"} {
        flow_fail "$name has no scan twin"
      }
      dict set scan_masters $name $twin
    }
  }
}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_masters $master_name]} {
    continue
  }
  set scan_master [dict get $scan_masters $master_name]
  set name [$inst getName]
  if {[matches_any [plain_name $inst] $SCAN_EXCLUDE]} {
    incr kept
    continue
  }
  set flop [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $flop rename $name
  incr swapped
}

set other 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDF|ICG)} [$master getName]]} {
    puts "not a scan flop: [plain_name $inst] ([$master getName])"
    incr other
  }
}
puts "scan swap: $swapped flops swapped, $kept kept out by name, $other other sequential cells"

connect_supplies
save_stage 3_scan
