read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS) $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_def $::env(BUILD_DIR)/final.def

# a small picture, 700 pixels along the die, without fill and supplies
set die [[ord::get_db_block] getDieArea]
set longer [expr {max([$die dx], [$die dy]) / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
save_image -resolution [expr {$longer / 700.0}] \
  -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false} \
  [file normalize $::env(BUILD_DIR)/routed.png]
