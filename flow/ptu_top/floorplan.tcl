source $::env(FLOW_DIR)/common.tcl

load_design
check_constraints floorplan_setup.rpt

set block [ord::get_db_block]
set db [ord::get_db]
lassign [site_size] site_width row_height

# partitions by name, all of one size
set partitions [lmap name $BLOCK_QUERY {find_macro $name}]
set master [[lindex $partitions 0] getMaster]
set part_width [um [$master getWidth]]
set part_height [um [$master getHeight]]

# two columns of four behind the west strip; row i holds u_part(2i) west and
# u_part(2i+1) east, row 0 at the north, and each row has its channel below it
set core_width [snap_up [expr {$WEST_STRIP + 2 * $part_width + $CHANNEL + $EAST_STRIP}] $site_width]
set core_height [snap_up [expr {$NORTH_STRIP + 4 * ($part_height + $CHANNEL)}] $row_height]
set core_x0 $CORE_MARGIN
set core_y0 $CORE_MARGIN
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 [expr {$core_x1 + $CORE_MARGIN}] [expr {$core_y1 + $CORE_MARGIN}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "floorplan: core %.3f x %.3f um, partitions %.3f x %.3f um" $core_width $core_height $part_width $part_height]

# Block origins sit on the M5 and M6 track pitches, so that the partitions'
# pins and supply straps line up with the top's tracks. Rounding keeps every
# channel at 10 um or less.
set x_step 0.048
set y_step 0.064
set west_x [expr {ceil(($core_x0 + $WEST_STRIP) / $x_step) * $x_step}]
set east_x [expr {floor(($west_x + $part_width + $CHANNEL) / $x_step) * $x_step}]
set row_y [expr {floor(($core_y1 - $NORTH_STRIP - $part_height) / $y_step) * $y_step}]
for {set row 0} {$row < 4} {incr row} {
  foreach inst [lrange $partitions [expr {2 * $row}] [expr {2 * $row + 1}]] x [list $west_x $east_x] {
    place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
  }
  set row_y [expr {ceil(($row_y - $CHANNEL - $part_height) / $y_step) * $y_step}]
}
check_macros

tapcell -distance $TAP_DISTANCE \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $MACRO_PLACE_HALO -halo_width_y $MACRO_PLACE_HALO

# pins: the pair stream on the west edge at mid-height, where the normalizer
# and the output path sit, the weight stream on the north edge over the central
# channel, which carries the trunk, and the rest on the north edge
set middle [expr {($core_y0 + $core_y1) / 2.0}]
set_io_pin_constraint -pin_names [get_ports $PIN_WEST] \
  -region [format "left:%.3f-%.3f" [expr {$middle - $PIN_WEST_SPAN / 2}] [expr {$middle + $PIN_WEST_SPAN / 2}]]
set trunk [expr {($west_x + $part_width + $east_x) / 2.0}]
set_io_pin_constraint -pin_names [get_ports $PIN_WEIGHT] \
  -region [format "top:%.3f-%.3f" [expr {$trunk - $PIN_WEIGHT_SPAN / 2}] [expr {$trunk + $PIN_WEIGHT_SPAN / 2}]]
set_io_pin_constraint -pin_names [get_ports $PIN_NORTH] -region top:*
place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V -exclude bottom:* -exclude right:*

report_design_area
save_stage 1_floorplan
