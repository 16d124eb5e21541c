# The layout tool's extraction read the top's root clock nets up to a fifth
# lighter than the sign-off's (clknet_1_0_0_core_clk 15.5 against 19.6 fF),
# and the weight inputs' setup 11 ps better. This session extracts a DEF as
# the sign-off does: the kit's rules, one process corner, and the kit's via
# resistances, which the technology LEF leaves out.
foreach name {EXTRACT_DEF EXTRACT_SPEF} {
  if {![info exists ::env($name)]} {
    puts "extract: no $name given"
    exit 1
  }
}
if {![file exists $::env(EXTRACT_DEF)]} {
  puts "extract: no layout $::env(EXTRACT_DEF)"
  exit 1
}

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS) $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set tech [ord::get_db_tech]
set vias 0
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
    set layer [$tech findLayer $via]
    if {$layer eq "NULL"} {
      puts "extract: the kit's via $via is not in the technology"
      exit 1
    }
    $layer setResistance [expr {$kohm * 1000.0}]
    incr vias
  }
}
close $rc_file
if {!$vias} {
  puts "extract: no via resistance in the kit's setRC.tcl"
  exit 1
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: $vias via resistances, [file size $::env(EXTRACT_SPEF)] bytes of parasitics"
