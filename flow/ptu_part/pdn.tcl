source $::env(FLOW_DIR)/common.tcl

load_stage 1_floorplan

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6, and the M6 straps are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $PDN_M5_WIDTH -spacing $PDN_M5_SPACING \
  -pitch $PDN_M5_PITCH -offset $PDN_M5_OFFSET
add_pdn_stripe -grid core -layer M6 -width $PDN_M6_WIDTH -spacing $PDN_M6_SPACING \
  -pitch $PDN_M6_PITCH -offset $PDN_M6_OFFSET
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the memories' M4 supply pins join the M5 straps that cross them
define_pdn_grid -name memories -voltage_domains CORE -macro -default \
  -halo [list $MACRO_PLACE_HALO $MACRO_PLACE_HALO $MACRO_PLACE_HALO $MACRO_PLACE_HALO]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
check_supplies -floorplanning
save_stage 2_pdn
