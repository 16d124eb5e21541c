set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out/reports

set_thread_count $::env(SYNTH_THREADS)

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
# macros' views come last because the first library sets the time unit
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
read_lef -tech $::env(SYNTH_TECH_LEF)

foreach module $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$::env(SYNTH_FILES)

# registers keep their RTL names and polarity, so the sign-off comparison with
# the RTL can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H} -per_port
set_flatten_separator /

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
synthesize -stages $out/stages
report_results
report_cell_usage > $out/reports/synth_cells.rpt
report_design_area >> $out/reports/synth_cells.rpt
report_checks -path_count 20 > $out/reports/synth_timing.rpt
write_netlist $out/synth.v
