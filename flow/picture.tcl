read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS) $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_def $::env(BUILD_DIR)/7_place.def

save_image -resolution 0.1 [file normalize $::env(BUILD_DIR)/placed.png]
