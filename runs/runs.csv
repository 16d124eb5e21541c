run,commit,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,std_cell_area_um2,die_um,record
part_place_1,1f84f29,ptu_part,detailed placement,-33.6,-50.5,4.8,not routed,not routed,4207.8,105.732 x 181.980,Partition: first placement
top_place_1,4d2538e,ptu_top,detailed placement,-502.4,-90164.2,10.5,not routed,not routed,8142.7,250.560 x 779.220,Top: first placement
top_place_2,62c79bb,ptu_top,detailed placement,-291.1,-68959.3,21.8,not routed,not routed,8059.8,250.560 x 779.220,Top: placed timing at the slow corner
top_place_3,d0eade0,ptu_top,detailed placement,-36.2,-204.9,6.3,not routed,not routed,8227.2,250.560 x 779.220,Top: placed timing at the slow corner
top_place_4,818da95,ptu_top,detailed placement,33.7,0.0,9.4,not routed,not routed,8024.6,280.584 x 779.220,Top: placed timing at the slow corner
top_place_5,5107def,ptu_top,detailed placement,-29.2,-534.1,12.0,not routed,not routed,8130.2,280.584 x 779.220,Top: placed timing at the slow corner
top_place_6,842885a,ptu_top,detailed placement,34.8,0.0,13.5,not routed,not routed,8022.2,280.584 x 779.220,Top: placed timing at the slow corner
part_route_1,before 9f237db,ptu_part,sign-off on the routed DEF,41.7,0.0,11.9,not recorded,not run (router 0),4567.8,105.732 x 181.980,Partition: first route
part_route_2,9f237db,ptu_part,sign-off on the routed DEF,41.5,0.0,9.7,0,0 (42 of 209 windows),4531.6,105.732 x 181.980,Partition: first route
part_close_1,before 373bb18,ptu_part,routed (flow's extraction),41.6,0.0,8.4,0,router 0,4303.9,105.732 x 181.980,"Partition: hold buffers, 56% and the first whole sign-off"
part_close_2,before 373bb18,ptu_part,sign-off slack on the routed DEF,71.9,0.0,-0.3,0,router 0,4324.1,106.272 x 181.980,"Partition: hold buffers, 56% and the first whole sign-off"
part_close_3,before 373bb18,ptu_part,sign-off slack on the routed DEF,52.8,0.0,11.1,1,router 0,4340.3,106.272 x 181.980,"Partition: hold buffers, 56% and the first whole sign-off"
part_close_4,63daf21,ptu_part,sign-off slack on the routed DEF,53.0,0.0,9.2,0,router 0,4338.1,106.380 x 181.980,"Partition: hold buffers, 56% and the first whole sign-off"
part_signoff_1,63daf21,ptu_part,whole sign-off (gatesim and equiv fail),53.0,0.0,9.2,0,0 (42 of 209 windows),4338.1,106.380 x 181.980,"Partition: hold buffers, 56% and the first whole sign-off"
top_route_1,2e34d13,ptu_top,sign-off on the routed DEF,26.2,0.0,8.6,0,0 (router markers; decks not run),7952.5,281.880 x 779.220,"Top: clock tree, route and first sign-off run"
part_signoff_2,9a7d72e,ptu_part,whole sign-off (equiv fails on a stale pending row),41.2,0.0,6.4,0,0 (42 of 209 windows),4238.0,106.380 x 181.980,Whole sign-off of both levels
part_signoff_3,9a7d72e,ptu_part,whole sign-off (SIGNOFF PASS),41.2,0.0,6.4,0,0 (42 of 209 windows),4238.0,106.380 x 181.980,Whole sign-off of both levels
top_route_2,9a7d72e,ptu_top,routed (flow's extraction),8.3,0.0,1.6,0,router 0,8753.3,281.880 x 779.220,Whole sign-off of both levels
top_signoff_1,9a7d72e,ptu_top,"whole sign-off (structure, slack and ir fail)",-3.8,-36.1,7.2,0,0 (453 of 2262 windows),8201.8,281.880 x 779.220,Whole sign-off of both levels
top_timing_eco_1,795a454,ptu_top,timing ECO on a copy of the routed top (flow's extraction),27.1,0.0,1.6,0,router 0,8752.7,281.880 x 779.220,Top: timing ECO on the weight inputs
top_route_3,7122de1,ptu_top,routed with the timing ECO stage (flow's extraction),27.1,0.0,1.6,0,router 0,8752.7,281.880 x 779.220,Whole sign-off of both levels
top_route_4,7122de1 with an M7 pitch of 10.576 um (not committed),ptu_top,detailed route (flow's extraction),-43.0,-6119.5,-38.7,2,router 0,not recorded,281.880 x 779.220,Whole sign-off of both levels
top_signoff_2,3c260dc,ptu_top,"sign-off --only on the timing-ECO top (ir, clocks, sdc, routing not reported)",7.5,0.0,7.2,0,0 (sampled windows),8752.7,281.880 x 779.220,Whole sign-off of both levels
part_signoff_4,fe0dfb3,ptu_part,"whole sign-off, both modes, three corners (SIGNOFF PASS)",43.7,0.0,11.4,0,0 (sampled windows),4243.1,106.380 x 181.980,Whole sign-off of both levels
top_route_5,5788f26,ptu_top,"clock trunk, placement repair settings, timing ECO with hold cells only (flow's extraction)",-1.8,not recorded,6.9,3,router 0,not recorded,281.880 x 779.220,Flow against sign-off timing on the routed top
top_route_6,b3127a7,ptu_top,"timing ECO with threshold swaps (flow's extraction), rebuilt byte for byte at 5103358",6.7,0.0,9.3,3,router 0,8979.0,281.880 x 779.220,Flow against sign-off timing on the routed top
top_corr_1,61464c1,ptu_top,"sign-off --only slack,ir on the stock-tree top (M7 straps derived)",-84.5,-6496.0,9.5,3,not run,not recorded,281.880 x 779.220,Flow against sign-off timing on the routed top
top_corr_2,b3127a7,ptu_top,"sign-off --only slack,clocks,ir,electrical on top_route_6",7.4,0.0,2.2,3,not run,8979.0,281.880 x 779.220,Flow against sign-off timing on the routed top
top_signoff_3,076b355 (layout of b3127a7),ptu_top,"whole sign-off, both modes, three corners (SIGNOFF PASS)",7.4,0.0,2.2,3 at global route,0 (sampled windows),8427.5,281.880 x 779.220,Whole sign-off of both levels
part_b_signoff_1,164ba65 (layout of part-b on 987bb3c's partition),ptu_part_b,"whole sign-off, both modes, three corners (SIGNOFF PASS)",43.7,0.0,11.4,0,0 (sampled windows),4243.1,106.380 x 181.980,B stepping layout
top_b_signoff_1,1cda020 (layout of top-b on b3127a7's top),ptu_top_b,"whole sign-off, both modes, three corners (SIGNOFF PASS)",4.9,0.0,2.2,3 at global route,0 (sampled windows),8427.5,281.880 x 779.220,Whole sign-off of both levels
top_hold_1,42574ba and the hold repair stage,ptu_top,"sign-off --only slack on the top with the hold repair after routing",7.4,0.0,7.4,3 at global route,not run,8984.2,281.880 x 779.220,Top: hold repair after routing
release_1_0 ptu_part,0488562,ptu_part,"make signoff from a clean checkout: whole sign-off (SIGNOFF PASS)",43.7,0.0,11.4,0,0 (sampled windows),4243.1,106.380 x 181.980,Release 1.0
release_1_0 ptu_part_b,0488562,ptu_part_b,"make signoff from a clean checkout: whole sign-off (SIGNOFF PASS)",43.7,0.0,11.4,0,0 (sampled windows),4243.1,106.380 x 181.980,Release 1.0
release_1_0 ptu_top,0488562,ptu_top,"make signoff from a clean checkout: whole sign-off (SIGNOFF PASS)",7.4,0.0,7.4,3 at global route,0 (sampled windows),8432.8,281.880 x 779.220,Release 1.0
release_1_0 ptu_top_b,0488562,ptu_top_b,"make signoff from a clean checkout: whole sign-off (SIGNOFF PASS)",4.9,0.0,7.4,3 at global route,0 (sampled windows),8432.8,281.880 x 779.220,Release 1.0
record_1_0_1 ptu_part,80ceaa5,ptu_part,"make record: whole sign-off with --record (SIGNOFF PASS)",47.1,0.0,10.3,1 at global route,0 (sampled windows),4248.0,106.380 x 181.980,Release 1.0.1
record_1_0_1 ptu_part_b,80ceaa5,ptu_part_b,"make record: whole sign-off with --record (SIGNOFF PASS)",47.1,0.0,10.8,1 at global route,0 (sampled windows),4248.0,106.380 x 181.980,Release 1.0.1
record_1_0_1 ptu_top,80ceaa5,ptu_top,"make record: whole sign-off with --record (SIGNOFF PASS)",28.8,0.0,0.8,1 at global route,0 (sampled windows),8330.3,281.880 x 779.220,Release 1.0.1
release_1_0_1_try1 ptu_part,80ceaa5,ptu_part,"first attempt at the release run: make release in a clean clone, whole sign-off at the release bars (SIGNOFF PASS)",47.1,0.0,10.3,1 at global route,0 (sampled windows),4248.0,106.380 x 181.980,Release 1.0.1
release_1_0_1_try1 ptu_part_b,80ceaa5,ptu_part_b,"first attempt at the release run: make release in a clean clone, whole sign-off at the release bars (SIGNOFF PASS)",47.1,0.0,10.8,1 at global route,0 (sampled windows),4248.0,106.380 x 181.980,Release 1.0.1
record_1_0_1 ptu_top_b,a4955de,ptu_top_b,"signoff --record --only of the checks that hold record figures, with crossings (9 of 9 passed)",25.7,0.0,0.8,1 at global route,not run,8330.3,281.880 x 779.220,Release 1.0.1
release_1_0_1_try1 ptu_top,d8d722f,ptu_top,"first attempt at the release run: signoff run --release in its clone, whole sign-off at the release bars (SIGNOFF PASS)",28.8,0.0,0.8,1 at global route,0 (sampled windows),8330.3,281.880 x 779.220,Release 1.0.1
top_corr_3,047963f,ptu_top,"flow session with the flow's extraction against the sign-off of release_1_0_1_try1 (scripts/flow_correlation.tcl); flow's worst slacks",29.8,0.0,8.6,not read,not run,not recorded,281.880 x 779.220,Flow against sign-off timing on the routed top
top_corr_4,047963f,ptu_top,"flow session with the sign-off's parasitics (CORRELATION_SPEF) against the same sign-off; flow's worst slacks",27.4,0.0,0.8,not read,not run,not recorded,281.880 x 779.220,Flow against sign-off timing on the routed top
release_1_0_1 ptu_part,047963f,ptu_part,"make release in a clean clone from an empty build folder: whole sign-off at the release bars (SIGNOFF PASS)",47.1,0.0,10.3,1 at global route,0 (sampled windows),4248.0,106.380 x 181.980,Release 1.0.1
release_1_0_1 ptu_part_b,047963f,ptu_part_b,"make release in a clean clone from an empty build folder: whole sign-off at the release bars (SIGNOFF PASS)",47.1,0.0,10.8,1 at global route,0 (sampled windows),4248.0,106.380 x 181.980,Release 1.0.1
release_1_0_1 ptu_top,047963f,ptu_top,"make release in a clean clone from an empty build folder: whole sign-off at the release bars (SIGNOFF PASS)",28.8,0.0,0.8,1 at global route,0 (sampled windows),8330.3,281.880 x 779.220,Release 1.0.1
release_1_0_1 ptu_top_b,047963f,ptu_top_b,"make release in a clean clone from an empty build folder: whole sign-off at the release bars (SIGNOFF PASS)",25.7,0.0,0.8,1 at global route,0 (sampled windows),8330.3,281.880 x 779.220,Release 1.0.1
top_outline_1,f32c0a3 (trial),ptu_top,"detailed placement of the release 1.1 outline without the central channel's blockage or the core_clk place; global route stopped (GRT-0116)",34.5,0.0,7.0,"518 tracks on 452 edges",not routed,8023.8,255.852 x 779.220,Top: outline of release 1.1
top_outline_2,f32c0a3 (trial),ptu_top,"global route with the soft blockage over the central channel, core_clk where the pin placer put it",0.5,0.0,1.0,1 at global route,not routed,9323.4,255.852 x 779.220,Top: outline of release 1.1
top_outline_3,f32c0a3,ptu_top,"global route with core_clk over the east column",11.3,0.0,10.1,"2 tracks at global route, 0 in its final report",not routed,8909.3,255.852 x 779.220,Top: outline of release 1.1
top_outline_so_2,f32c0a3 (trial),ptu_top,"signoff --only timing on the routed top_outline_2, repair on the layout tool's extraction at the fast corner (FAIL)",21.4,0.0,-1.9,1 at global route,not run,9322.7,255.852 x 779.220,Top: outline of release 1.1
top_outline_so_3,f32c0a3 (trial),ptu_top,"signoff --only timing on the routed top_outline_3, repair on the layout tool's extraction at both corners (PASS)",13.6,0.0,8.9,"2 tracks at global route",not run,8908.1,255.852 x 779.220,Top: outline of release 1.1
top_outline_so_4,89e4372,ptu_top,"signoff --only timing on the routed top_outline_3 with the open extractor, setup recovery and hold repair (PASS)",24.0,0.0,10.2,"2 tracks at global route",not run,8908.0,255.852 x 779.220,Top: outline of release 1.1
top_corr_5,89e4372,ptu_top,"flow session with the flow's extraction against top_outline_so_4 (scripts/flow_correlation.tcl); flow's worst slacks",26.3,0.0,8.3,not read,not run,not recorded,255.852 x 779.220,Flow against sign-off timing on the routed top
top_corr_6,89e4372,ptu_top,"flow session with the open extractor's parasitics (CORRELATION_SPEF) against top_outline_so_4; flow's worst slacks",27.0,0.0,10.3,not read,not run,not recorded,255.852 x 779.220,Flow against sign-off timing on the routed top
record_1_1 ptu_top,89e4372,ptu_top,"signoff run --record -j 7: whole sign-off at the ordinary bars (SIGNOFF PASS, 29 checks, 84 minutes)",24.0,0.0,10.2,"2 tracks at global route, 0 in its final report",0 (sampled windows),8519.5,255.852 x 779.220,Top: outline of release 1.1
record_1_1_try1 ptu_top_b,31a6912,ptu_top_b,"signoff run --record -j 7 (SIGNOFF FAIL: electrical port_buffers, reg_addr[2] and reg_addr[4] meet logic unbuffered)",20.8,0.0,10.2,"2 tracks at global route, 0 in its final report",0 (sampled windows),8519.5,255.852 x 779.220,Top: outline of release 1.1
record_1_1 ptu_top_b,6b17f20,ptu_top_b,"signoff run --record -j 7: whole sign-off at the ordinary bars (SIGNOFF PASS, 30 checks, 88 minutes)",20.9,0.0,10.2,"2 tracks at global route, 0 in its final report",0 (sampled windows),8519.5,255.852 x 779.220,Top: outline of release 1.1
release_1_1 ptu_part,3d2eaad,ptu_part,"make release in a clean clone from an empty build folder: whole sign-off at the release bars (SIGNOFF PASS, 29 checks, 19 minutes)",47.1,0.0,10.3,1 at global route,0 (sampled windows),4248.0,106.380 x 181.980,Release 1.1
release_1_1 ptu_part_b,3d2eaad,ptu_part_b,"make release in a clean clone from an empty build folder: whole sign-off at the release bars (SIGNOFF PASS, 30 checks, 21 minutes)",47.1,0.0,10.8,1 at global route,0 (sampled windows),4248.0,106.380 x 181.980,Release 1.1
release_1_1 ptu_top,3d2eaad,ptu_top,"make release in a clean clone from an empty build folder: whole sign-off at the release bars (SIGNOFF PASS, 30 checks, 52 minutes)",24.0,0.0,10.2,"2 tracks at global route, 0 in its final report",0 (sampled windows),8519.5,255.852 x 779.220,Release 1.1
release_1_1 ptu_top_b,3d2eaad,ptu_top_b,"make release in a clean clone from an empty build folder: whole sign-off at the release bars (SIGNOFF PASS, 31 checks, 53 minutes)",20.9,0.0,10.2,"2 tracks at global route, 0 in its final report",0 (sampled windows),8519.5,255.852 x 779.220,Release 1.1
