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
set part_sites [expr {round($part_width / $site_width)}]
if {abs($part_sites * $site_width - $part_width) > 1e-6} {
  flow_fail "partition width $part_width um is not a whole number of sites"
}
set core_width [expr {($WEST_STRIP_SITES + 2 * $part_sites + $CHANNEL_SITES + $EAST_STRIP_SITES) * $site_width}]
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
# pins and supply straps line up with the top's tracks.
set x_step 0.048
set y_step 0.064
set west_x [expr {$core_x0 + $WEST_STRIP_SITES * $site_width}]
set east_x [expr {$west_x + ($part_sites + $CHANNEL_SITES) * $site_width}]
foreach x [list $west_x $east_x] {
  if {abs($x / $x_step - round($x / $x_step)) > 1e-6} {
    flow_fail [format "partition column at %.3f um is off the %.3f um track pitch" $x $x_step]
  }
}
set row_y [expr {floor(($core_y1 - $NORTH_STRIP - $part_height) / $y_step) * $y_step}]
set columns_top [expr {$row_y + $part_height}]
for {set row 0} {$row < 4} {incr row} {
  foreach inst [lrange $partitions [expr {2 * $row}] [expr {2 * $row + 1}]] x [list $west_x $east_x] {
    place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
  }
  set row_y [expr {ceil(($row_y - $CHANNEL - $part_height) / $y_step) * $y_step}]
}
check_macros

# The central channel carries the weight trunk, the clock trunk and the rows'
# buses. Without a blockage the placer spilled the adder tree into it from the
# strip, and global routing overflowed where it meets the middle row channel.
# The blockage is soft, so that the trunks' buffers can still be legalized there.
set channel_x0 [expr {$west_x + $part_width}]
set channel_x1 $east_x
set blockage [odb::dbBlockage_create $block [dbu $channel_x0] [dbu $core_y0] [dbu $channel_x1] [dbu $columns_top]]
$blockage setSoft

tapcell -distance $TAP_DISTANCE \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $MACRO_PLACE_HALO -halo_width_y $MACRO_PLACE_HALO

# pins: the pair stream on the west edge at mid-height, where the buffer
# abuts the die, each at its place of release 1.0.1, the weight stream on the
# north edge over the central channel, which carries the trunk, and the rest on
# the north edge
set pin_file [open $PIN_WEST_FILE]
set placed_pins 0
foreach line [split [read $pin_file] \n] {
  if {[string match "#*" $line] || ![llength $line]} {
    continue
  }
  lassign $line name layer x y width height
  if {[llength $line] != 6 || ![llength [get_ports -quiet $name]]} {
    flow_fail "unreadable pin line or unknown port in $PIN_WEST_FILE: $line"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr placed_pins
}
close $pin_file
if {$placed_pins != [llength [get_ports $PIN_WEST]]} {
  flow_fail "$PIN_WEST_FILE places $placed_pins pins, the design has [llength [get_ports $PIN_WEST]]"
}
set die_y1 [expr {$core_y1 + $CORE_MARGIN}]
place_pin -pin_name $CLOCK_PIN -layer $IO_PLACER_V -location [list [expr {$east_x + $CLOCK_PIN_OFFSET}] [expr {$die_y1 - 0.042}]] \
  -pin_size {0.024 0.084}
set trunk [expr {($west_x + $part_width + $east_x) / 2.0}]
set_io_pin_constraint -pin_names [get_ports $PIN_WEIGHT] \
  -region [format "top:%.3f-%.3f" [expr {$trunk - $PIN_WEIGHT_SPAN / 2}] [expr {$trunk + $PIN_WEIGHT_SPAN / 2}]]
set_io_pin_constraint -pin_names [get_ports $PIN_NORTH] -region top:*
place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V -exclude bottom:* -exclude right:*

report_design_area
save_stage 1_floorplan
