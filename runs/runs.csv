run,commit,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,std_cell_area_um2,die_um,record
part_place_1,1f84f29,ptu_part,detailed placement,-33.6,-50.5,4.8,not routed,not routed,4207.8,105.732 x 181.980,Partition: first placement
top_place_1,4d2538e,ptu_top,detailed placement,-502.4,-90164.2,10.5,not routed,not routed,8142.7,250.560 x 779.220,Top: first placement
