source $::env(FLOW_DIR)/ptu_top/settings.tcl
source $::env(FLOW_DIR)/ptu_top/backend.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS) $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_def $::env(BUILD_DIR)/9_grt.def

# The viewer cannot read the layout tool's routes, so it routes the same
# placement again with the same layers and adjustments for its heat map.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_CLOCK_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer share} $GRT_ADJUSTMENT {
  set_global_routing_layer_adjustment $layer $share
}
global_route -allow_congestion
gui::set_heatmap Routing ShowLegend 1

# the die is tall, so 700 pixels along it
set die [[ord::get_db_block] getDieArea]
set longer [expr {max([$die dx], [$die dy]) / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
save_image -resolution [expr {$longer / 700.0}] \
  -display_option {"Heat Maps/Routing Congestion" true} \
  -display_option {"Nets/Signal" false} -display_option {"Nets/Clock" false} \
  -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false} \
  [file normalize $::env(BUILD_DIR)/congestion.png]
