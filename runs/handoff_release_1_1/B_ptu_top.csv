file,kind,corner_or_mode,content,bytes,sha256,stepping,commit,run,database,database_sha256
ptu_top.gds,gds,,layout with the kit's cells and the partition's own GDS; the SRAM macros are empty cells holding their LEF pins,170072000,39de655596bbe56cd0a39b1b58a3d527d0a1680c2e222ea043a4b88a3c2dda3c,B,3d2eaad,release_1_1,build/ptu_top_b/final.odb,f9ca7bc691769210f8fcb6960db5fc49bc3ccd4c01e018baba7e49b5e7b4fd30
ptu_top.def,def,,"routed and filled layout, the DEF that the sign-off reads",137959285,39b679f28f7f7916038d256cbf196681cc5b2fc96ba6dbafd078e799119432ba,B,3d2eaad,release_1_1,build/ptu_top_b/final.odb,f9ca7bc691769210f8fcb6960db5fc49bc3ccd4c01e018baba7e49b5e7b4fd30
ptu_top.lef,lef,,"block abstract: pins with their shapes and layers, every layer in use blocked over the die, VDD and VSS as supply pins",131162,9a24c843b0e722980f44c65d1b59333098b088b428a9e51183e4906deebe2919,B,3d2eaad,release_1_1,build/ptu_top_b/final.odb,f9ca7bc691769210f8fcb6960db5fc49bc3ccd4c01e018baba7e49b5e7b4fd30
ptu_top_slow.lib,liberty,slow,"timing model of the routed ptu_top with the partitions as hardened blocks at SS, 0.63 V, 100 C, functional mode, propagated clocks, extracted wires and no driving cells on the ports, with the constraints' derate of 5% on every cell and wire; exceptions with -through or -to are not in the model, so the model may be too tight",2195476,38c46f32ab9def274c0bc3b9fa246d761f1d777e01d77905994dfa2bd89adebb,B,3d2eaad,release_1_1,build/ptu_top_b/final.odb,f9ca7bc691769210f8fcb6960db5fc49bc3ccd4c01e018baba7e49b5e7b4fd30
ptu_top_typical.lib,liberty,typical,"timing model of the routed ptu_top with the partitions as hardened blocks at TT, 0.70 V, 25 C, functional mode, propagated clocks, extracted wires and no driving cells on the ports, with the constraints' derate of 5% on every cell and wire; exceptions with -through or -to are not in the model, so the model may be too tight",2263511,6f58412f042f9c45e9b1a14cc86a98f3b47bb8345d81d3140c347cb8fa606709,B,3d2eaad,release_1_1,build/ptu_top_b/final.odb,f9ca7bc691769210f8fcb6960db5fc49bc3ccd4c01e018baba7e49b5e7b4fd30
ptu_top_fast.lib,liberty,fast,"timing model of the routed ptu_top with the partitions as hardened blocks at FF, 0.77 V, 0 C, functional mode, propagated clocks, extracted wires and no driving cells on the ports, with the constraints' derate of 5% on every cell and wire; exceptions with -through or -to are not in the model, so the model may be too tight",2211199,55f27cd134172e76ea11c9c457a1c7888ff0756b59a7b3d7a176b3a3aec84c26,B,3d2eaad,release_1_1,build/ptu_top_b/final.odb,f9ca7bc691769210f8fcb6960db5fc49bc3ccd4c01e018baba7e49b5e7b4fd30
ptu_top.v,verilog,,"routed netlist without supply pins, filler and tap cells left out",6840004,ac818e68658d4a0bde52af18f2eebe6289caced6fe1566eaf8aeeea565070de4,B,3d2eaad,release_1_1,build/ptu_top_b/final.odb,f9ca7bc691769210f8fcb6960db5fc49bc3ccd4c01e018baba7e49b5e7b4fd30
ptu_top_pg.v,verilog,,"routed netlist with VDD and VSS ports and connections, filler and tap cells left out",8614156,5214ea4ea7d7c09094a1f625748c7e0a4d2541c5e78e657110a2449ff05a2cfa,B,3d2eaad,release_1_1,build/ptu_top_b/final.odb,f9ca7bc691769210f8fcb6960db5fc49bc3ccd4c01e018baba7e49b5e7b4fd30
ptu_top_slow.spef,spef,slow,"parasitics of the routed top-level wires for the max RC corner; the kit has one set of extraction rules, so the three SPEF files are written from one extraction and carry the same values; the partitions' wires are in the partition's SPEF",94750300,23042d92f4131f120085255967f7902429eb626f00b6c9a71e45de01f5a498c8,B,3d2eaad,release_1_1,build/ptu_top_b/final.odb,f9ca7bc691769210f8fcb6960db5fc49bc3ccd4c01e018baba7e49b5e7b4fd30
ptu_top_typical.spef,spef,typical,"parasitics of the routed top-level wires for the typical RC corner; the kit has one set of extraction rules, so the three SPEF files are written from one extraction and carry the same values; the partitions' wires are in the partition's SPEF",94750300,23042d92f4131f120085255967f7902429eb626f00b6c9a71e45de01f5a498c8,B,3d2eaad,release_1_1,build/ptu_top_b/final.odb,f9ca7bc691769210f8fcb6960db5fc49bc3ccd4c01e018baba7e49b5e7b4fd30
ptu_top_fast.spef,spef,fast,"parasitics of the routed top-level wires for the min RC corner; the kit has one set of extraction rules, so the three SPEF files are written from one extraction and carry the same values; the partitions' wires are in the partition's SPEF",94750300,23042d92f4131f120085255967f7902429eb626f00b6c9a71e45de01f5a498c8,B,3d2eaad,release_1_1,build/ptu_top_b/final.odb,f9ca7bc691769210f8fcb6960db5fc49bc3ccd4c01e018baba7e49b5e7b4fd30
ptu_top_func.sdc,sdc,func,"functional mode, scan_en held at 0, propagated clocks; port budgets count from the register named by -reference_pin, the one nearest the clock tree's mean arrival on the extracted wires at the slow corner",352032,d1e0676c95bc5b838f79f446b5af0e9ca03b7eee1674b5e7e1facf3959e68bf4,B,3d2eaad,release_1_1,build/ptu_top_b/final.odb,f9ca7bc691769210f8fcb6960db5fc49bc3ccd4c01e018baba7e49b5e7b4fd30
ptu_top_shift.sdc,sdc,shift,"scan shift mode, scan_en held at 1, every clock at 100 MHz, half the period on each side of every port",352541,28b1501f5e651743a71f166f160454961d7267a9c0f7eab242e5ef583740c561,B,3d2eaad,release_1_1,build/ptu_top_b/final.odb,f9ca7bc691769210f8fcb6960db5fc49bc3ccd4c01e018baba7e49b5e7b4fd30
check.txt,checks,,"39 read-back checks of the files above, all passed",2604,0acdc0e04278f5d0aaa4bad13e7f6ce72b515c56733388e0d55d730ff643c46d,B,3d2eaad,release_1_1,build/ptu_top_b/final.odb,f9ca7bc691769210f8fcb6960db5fc49bc3ccd4c01e018baba7e49b5e7b4fd30
