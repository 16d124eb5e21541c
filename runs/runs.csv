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
