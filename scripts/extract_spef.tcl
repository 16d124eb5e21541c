foreach name {EXTRACT_DB EXTRACT_SPEF} {
  if {![info exists ::env($name)]} {
    puts "extract: no $name given"
    exit 1
  }
}
if {![file exists $::env(EXTRACT_DB)]} {
  puts "extract: no routed database $::env(EXTRACT_DB)"
  exit 1
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS) $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_db $::env(EXTRACT_DB)

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: [file size $::env(EXTRACT_SPEF)] bytes of parasitics from $::env(EXTRACT_DB)"
