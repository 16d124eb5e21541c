source $::env(FLOW_DIR)/common.tcl

load_stage 1_floorplan

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2 and straps on M5 and M6 where the top has cells, M7
# straps over the whole die, and the M7 straps are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $PDN_M5_WIDTH -spacing $PDN_M5_SPACING \
  -pitch $PDN_M5_PITCH -offset $PDN_M5_OFFSET
add_pdn_stripe -grid core -layer M6 -width $PDN_M6_WIDTH -spacing $PDN_M6_SPACING \
  -pitch $PDN_M6_PITCH -offset $PDN_M6_OFFSET
add_pdn_stripe -grid core -layer M7 -width $PDN_M7_WIDTH -spacing $PDN_M7_SPACING \
  -pitch $PDN_M7_PITCH -offset $PDN_M7_OFFSET
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $PDN_M6_M7_CUT_PITCH

# the partitions' M6 supply pins join the M7 straps over them
define_pdn_grid -name partitions -voltage_domains CORE -macro -default \
  -halo [list $MACRO_PLACE_HALO $MACRO_PLACE_HALO $MACRO_PLACE_HALO $MACRO_PLACE_HALO]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $PDN_M6_M7_CUT_PITCH

pdngen
check_supplies -floorplanning
save_stage 2_pdn
