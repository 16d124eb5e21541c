# kit
set PLACE_SITE asap7sc7p5t
set CELL_SUFFIX _ASAP7_75t_R

# floorplan
set CORE_UTILIZATION 56
set CORE_MARGIN 0.54
set MACRO_PLACE_HALO 2.0
# macro origins on the M4 track pitch, so that their M4 pins sit on tracks
set MACRO_Y_STEP 0.048
# Cell area that placement, the clock tree and repair add to the synthesized
# cells with their scan flops, as a share of these. Measured on the routed
# layouts part_close_3 and part_close_4: 160 to 163 um2 by the end of
# placement, 68 to 71 um2 of tree buffers, 39 to 42 um2 of hold buffers and
# about 5 um2 from setup repair, 276 to 279 um2 on 3852 um2.
set LAYOUT_GROWTH 0.072
# The back end adds 1.5% of utilization after placement. The reserve keeps the
# routed layout above the specification's 56%, which the target check reads
# as a floor, and the placed design within 1% of it, as that check asks.
set UTILIZATION_RESERVE 0.6
# Cell area added after global placement, as a share of the placed cells,
# from which the spare step sizes its clusters. The step counts without taps
# and the target with them, so the taps are in: 3974 um2 after global
# placement and 4207 um2 in the routed part_close_4 without its spares.
set BUFFER_SHARE 0.059
# the kit allows 30 um from any cell to a tap
set TAP_DISTANCE 25
set MACRO_QUERY {
  G0 *u_g0/* MY
  G1 *u_g1/* MY
  V0 *u_v0/* R0
  V1 *u_v1/* R0
  D0 *u_d0/* R0
  D1 *u_d1/* MY
  P  *u_p/*  R0
  H0 *u_h0/* R0
  H1 *u_h1/* MY
}

# pins, all on the south edge
set IO_PLACER_H M4
set IO_PLACER_V M5
set PIN_WEST {rst_n ctl_* tok_* psum_* core_clk}
set PIN_EAST {wt_* scan_*}

# power grid
set PDN_M5_WIDTH 0.12
set PDN_M5_SPACING 0.072
set PDN_M5_PITCH 5.4
set PDN_M5_OFFSET 0.3
set PDN_M6_WIDTH 0.288
set PDN_M6_SPACING 0.096
set PDN_M6_PITCH 5.4
set PDN_M6_OFFSET 0.513

# scan
# chains by clock port: the scan port indices of each
set SCAN_GROUPS {core_clk {0 1 2 3}}
set SCAN_ENABLE scan_en
set SCAN_IN scan_in
set SCAN_OUT scan_out
set SCAN_SWAP {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set SCAN_EXCLUDE {}
set SCAN_CHAIN_END_EXCLUDE {}
set SCAN_BAND 5.0

# placement
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M6
set MIN_CLOCK_ROUTING_LAYER M4
set PLACE_DENSITY_MARGIN 0.08
set PLACE_DENSITY_FLOOR 0.6
# setup repair at the end of placement, on a fixed thread count so that a run repeats
set PLACE_SETUP_MARGIN 0
set PLACE_REPAIR_THREADS 4

# spare cells; the kit has no mux, so AO22x1 with a spare inverter serves as one
set SPARE_SHARE 0.03
set SPARE_GATES {NAND2x1 NOR2x1 NAND4xp75 NOR4xp75 INVx1 INVx1 AOI21x1 OAI21x1 XOR2x1 AO22x1}
set SPARE_FLOPS 2
set SPARE_FLOP SDFHx1
set SPARE_HOT_SPOTS {{u_requant/product\[*} 4}
