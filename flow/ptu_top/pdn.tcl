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

# The sign-off draws each partition's current at its middle, so a VDD and VSS
# pair of M7 straps crosses every partition there. The two columns' middles
# set the pitch, and the west column's middle the offset of the first VDD
# strap's centre.
set block [ord::get_db_block]
set middles {}
foreach name $BLOCK_QUERY {
  set box [[find_macro $name] getBBox]
  lappend middles [expr {[um [expr {[$box xMin] + [$box xMax]}]] / 2.0}]
}
set columns [lsort -unique -real [lmap x $middles {format %.3f $x}]]
if {[llength $columns] != 2} {
  flow_fail "partition middles in [llength $columns] columns, not 2: $columns"
}
set span [expr {[lindex $columns 1] - [lindex $columns 0]}]
set m7_pitch [expr {round(1000 * $span / ceil($span / $PDN_M7_MAX_PITCH)) / 1000.0}]
set pair_half [expr {($PDN_M7_WIDTH + $PDN_M7_SPACING) / 2.0}]
set core_x0 [um [[$block getCoreArea] xMin]]
set m7_offset [expr {round(1000 * fmod([lindex $columns 0] - $core_x0 - $pair_half, $m7_pitch)) / 1000.0}]
puts [format "M7 straps: pitch %.3f um, offset %.3f um, partition middles at x %s" $m7_pitch $m7_offset $columns]
add_pdn_stripe -grid core -layer M7 -width $PDN_M7_WIDTH -spacing $PDN_M7_SPACING \
  -pitch $m7_pitch -offset $m7_offset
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

# every partition middle between a VDD and a VSS strap, each within 50 nm of its place
set strap_centres {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
        dict lappend strap_centres $net_name [expr {[um [expr {[$wire xMin] + [$wire xMax]}]] / 2.0}]
      }
    }
  }
}
foreach x $middles name $BLOCK_QUERY {
  set sides {}
  foreach net_name {VDD VSS} {
    set nearest inf
    foreach centre [dict get $strap_centres $net_name] {
      foreach side {-1 1} {
        set gap [expr {abs($centre - ($x + $side * $pair_half))}]
        if {$gap < $nearest} {
          set nearest $gap
          set nearest_side $side
        }
      }
    }
    if {$nearest > 0.05} {
      flow_fail [format "%s: no %s strap beside its middle at x %.3f, nearest %.3f um off" $name $net_name $x $nearest]
    }
    lappend sides $nearest_side
  }
  if {[lindex $sides 0] == [lindex $sides 1]} {
    flow_fail [format "%s: the VDD and VSS straps nearest its middle at x %.3f lie on one side" $name $x]
  }
}
save_stage 2_pdn
