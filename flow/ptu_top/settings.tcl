# kit
set PLACE_SITE asap7sc7p5t
set CELL_SUFFIX _ASAP7_75t_R

# floorplan
set CORE_MARGIN 0.54
# widths across the die in sites, so that both partition columns start on a
# site and on the M5 and M6 track pitch (0.048 um), which meet every 8 sites;
# the strip holds the normalizer, stores, output path and register block
set WEST_STRIP_SITES 558
set CHANNEL_SITES 182
set EAST_STRIP_SITES 38
# heights in um, each row's channel below it
set CHANNEL 10.0
set NORTH_STRIP 10.0
set MACRO_PLACE_HALO 2.0
set MACRO_Y_STEP 0.048
set TAP_DISTANCE 25
set BLOCK_QUERY {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}

# pins: the pair stream on the west edge around mid-height, the weight stream
# over the central channel, the rest on the north edge
set IO_PLACER_H M4
set IO_PLACER_V M5
set PIN_WEST {pair_*}
set PIN_WEST_FILE $::env(FLOW_DIR)/ptu_top/pair_pins.txt
set PIN_WEIGHT {wt_*}
set PIN_WEIGHT_SPAN 80.0
set PIN_NORTH {reg_* core_rst_n cfg_clk cfg_rst_n scan_*}
# core_clk over the east column, as far from its west edge as in release
# 1.0.1, whose register tree and partition trunk were closed from there
set CLOCK_PIN core_clk
set CLOCK_PIN_OFFSET 96.540

# power grid
set PDN_M5_WIDTH 0.12
set PDN_M5_SPACING 0.072
set PDN_M5_PITCH 5.4
set PDN_M5_OFFSET 0.3
set PDN_M6_WIDTH 0.288
set PDN_M6_SPACING 0.096
set PDN_M6_PITCH 5.4
set PDN_M6_OFFSET 0.513
set PDN_M7_WIDTH 0.544
set PDN_M7_SPACING 0.6
# the M7 pitch and offset follow from the partitions' places, at most this pitch
set PDN_M7_MAX_PITCH 10.8
# V6 cuts further apart than the grid builder's default, for the cut spacing rule
set PDN_M6_M7_CUT_PITCH 0.078

# scan; the reset synchronizers stay out of the chains, and so do the stages
# that the partition chains pass between their ports and the partitions
set SCAN_GROUPS {core_clk {32 33 34 35} cfg_clk 36}
set SCAN_ENABLE scan_en
set SCAN_IN scan_in
set SCAN_OUT scan_out
set SCAN_SWAP {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set SCAN_EXCLUDE {u_core_reset/* u_cfg_reset/* scan_in_stage* scan_out_stage*}
set SCAN_CHAIN_END_EXCLUDE {*_sync/first*}
set SCAN_BAND 5.0

# placement
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set MIN_CLOCK_ROUTING_LAYER M4
set PLACE_DENSITY_MARGIN 0.08
set PLACE_DENSITY_FLOOR 0.6
# setup repair at the end of placement, on a fixed thread count so that a run repeats
set PLACE_SETUP_MARGIN 0
set PLACE_REPAIR_THREADS 4

# spare cells, with clusters beside the output rounding and the register block
set SPARE_SHARE 0.03
# growth of the cell area after global placement: in top_route_1 (2e34d13) the spare
# step expected 7,653 um2 of cells after repair and the routed top had 8,504 um2, so
# its 230 um2 of spares came to 2.70%; repair, the clock tree and hold cells grow the
# top more than the partition. With the fanout limit (fan_64) the step expected
# 9,093 um2 and the routed top had 9,486 um2, a growth of 27% and 2.88% of spares,
# so the share now holds 3% up to 9,700 um2.
set BUFFER_SHARE 0.30
set SPARE_GATES {NAND2x1 NOR2x1 NAND4xp75 NOR4xp75 INVx1 INVx1 AOI21x1 OAI21x1 XOR2x1 AO22x1}
set SPARE_FLOPS 2
set SPARE_FLOP SDFHx1
set SPARE_HOT_SPOTS {u_out_arith/* 4 u_regs/* 4}
