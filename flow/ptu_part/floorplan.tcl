source $::env(FLOW_DIR)/common.tcl

load_design
check_constraints floorplan_setup.rpt

# cell area to plan for
set block [ord::get_db_block]
set db [ord::get_db]
lassign [site_size] site_width row_height
set cell_area [std_cell_area]
set scan_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach {plain scan} $SCAN_SWAP {
    if {[string match ${plain}_* [$master getName]]} {
      set twin [$db findMaster [string map [list $plain $scan] [$master getName]]]
      set scan_area [expr {$scan_area + ([um [$twin getWidth]] - [um [$master getWidth]]) * $row_height}]
    }
  }
}
set logic_area [expr {$cell_area + $scan_area}]
set growth_area [expr {$LAYOUT_GROWTH * $logic_area}]

# macro columns
set macros {}
foreach {slot pattern orientation} $MACRO_QUERY {
  set inst [find_macro $pattern]
  set master [$inst getMaster]
  dict set macros $slot [list $inst $orientation [um [$master getWidth]] [um [$master getHeight]]]
}
proc macro_size {slot} {
  return [lrange [dict get $::macros $slot] 2 3]
}
lassign [macro_size G0] column_width g_height
lassign [macro_size D0] d_width d_height
lassign [macro_size P] p_width p_height
lassign [macro_size H0] h_width h_height
set gap [expr {2 * $MACRO_PLACE_HALO}]
set centre_height [expr {$d_height + $gap + $p_height + $gap + $h_height}]
set core_height [snap_up $centre_height $row_height]
set macro_area 0
dict for {slot entry} $macros {
  set macro_area [expr {$macro_area + [lindex $entry 2] * [lindex $entry 3]}]
}

# Utilization is cell area over core area less macro area. The centre column
# spans the core, so every row is cut in two and gets four end taps; the few
# taps inside the wide rows of the south strip are left out. Spares are a
# share of the final cell area. The width is rounded down to whole sites, so
# that the layout lands at or above the aim.
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {4 * round($core_height / $row_height) * [um [$tap_master getWidth]] * $row_height}]
set final_area [expr {($logic_area + $growth_area + $tap_area) / (1 - $SPARE_SHARE)}]
set spare_area [expr {$SPARE_SHARE * $final_area}]
set free_area [expr {$final_area * 100.0 / ($CORE_UTILIZATION + $UTILIZATION_RESERVE)}]
set core_width [expr {floor(($free_area + $macro_area) / $core_height / $site_width + 1e-9) * $site_width}]
set least_width [expr {2 * $column_width + 2 * $d_width + 4 * $gap}]
if {$core_width < $least_width} {
  flow_fail "core width $core_width leaves no lanes between the macro columns"
}
puts [format "floorplan: cells %.1f um2, scan %.1f, growth %.1f, taps %.1f, spares %.1f, final %.1f" \
  $cell_area $scan_area $growth_area $tap_area $spare_area $final_area]
puts [format "floorplan: core %.3f x %.3f um, macros %.1f um2" $core_width $core_height $macro_area]

set core_x0 $CORE_MARGIN
set core_y0 $CORE_MARGIN
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 [expr {$core_x1 + $CORE_MARGIN}] [expr {$core_y1 + $CORE_MARGIN}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# west column G0 under G1 and east column V0 under V1, both flush with the
# north edge, which leaves a strip along the south edge for the pins
proc put_macro {slot x y} {
  lassign [dict get $::macros $slot] inst orientation
  set x [snap $x [um [[ord::get_db_tech] getManufacturingGrid]]]
  set y [snap $y $::MACRO_Y_STEP]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
set g1_y [expr {floor(($core_y1 - $g_height) / $MACRO_Y_STEP) * $MACRO_Y_STEP}]
set g0_y [expr {$g1_y - $gap - $g_height}]
set east_x [expr {$core_x1 - $column_width}]
put_macro G1 $core_x0 $g1_y
put_macro G0 $core_x0 $g0_y
put_macro V1 $east_x $g1_y
put_macro V0 $east_x $g0_y

# centre column, north to south: D0 and D1 back to back, P, H0 and H1 back to back
set centre_x [snap [expr {($core_x0 + $core_x1) / 2.0}] $site_width]
set d_y [expr {floor(($core_y1 - $d_height) / $MACRO_Y_STEP) * $MACRO_Y_STEP}]
set h_y [snap_up $core_y0 $MACRO_Y_STEP]
put_macro D0 [expr {$centre_x - $d_width}] $d_y
put_macro D1 $centre_x $d_y
put_macro H0 [expr {$centre_x - $h_width}] $h_y
put_macro H1 $centre_x $h_y
set p_y [expr {($h_y + $h_height + $d_y - $p_height) / 2.0}]
put_macro P [expr {$centre_x - $p_width / 2.0}] $p_y
check_macros

# rows stop a halo short of every macro
tapcell -distance $TAP_DISTANCE \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $MACRO_PLACE_HALO -halo_width_y $MACRO_PLACE_HALO

# pins: activations, control and partial sums on the west half of the south
# edge, weights and scan on the east half, none under the centre column
set die_x1 [expr {$core_x1 + $CORE_MARGIN}]
set west_end [expr {$centre_x - $d_width - $MACRO_PLACE_HALO}]
set east_start [expr {$centre_x + $d_width + $MACRO_PLACE_HALO}]
set_io_pin_constraint -pin_names [get_ports $PIN_WEST] -region [format "bottom:%.3f-%.3f" 1.0 $west_end]
set_io_pin_constraint -pin_names [get_ports $PIN_EAST] -region [format "bottom:%.3f-%.3f" $east_start [expr {$die_x1 - 1.0}]]
place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V \
  -exclude top:* -exclude left:* -exclude right:* \
  -exclude [format "bottom:%.3f-%.3f" $west_end $east_start]

report_design_area
save_stage 1_floorplan
