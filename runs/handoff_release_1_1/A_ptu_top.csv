file,kind,corner_or_mode,content,bytes,sha256,stepping,commit,run,database,database_sha256
ptu_top.gds,gds,,layout with the kit's cells and the partition's own GDS; the SRAM macros are empty cells holding their LEF pins,170012034,0120194258e8c8da08eee13b9c25e05fd741490ec8023641b029d33d2c06140a,A,3d2eaad,release_1_1,build/ptu_top/final.odb,9c149cac15a414d186475f02c7c8d44b25cb23ab49ea99599c7d020149ce2150
ptu_top.def,def,,"routed and filled layout, the DEF that the sign-off reads",137924883,e3b85e49636cfaf203dd3364476af81acdb533cfa2f3f8d6c947c6ac1fe42c1c,A,3d2eaad,release_1_1,build/ptu_top/final.odb,9c149cac15a414d186475f02c7c8d44b25cb23ab49ea99599c7d020149ce2150
ptu_top.lef,lef,,"block abstract: pins with their shapes and layers, every layer in use blocked over the die, VDD and VSS as supply pins",131162,9a24c843b0e722980f44c65d1b59333098b088b428a9e51183e4906deebe2919,A,3d2eaad,release_1_1,build/ptu_top/final.odb,9c149cac15a414d186475f02c7c8d44b25cb23ab49ea99599c7d020149ce2150
ptu_top_slow.lib,liberty,slow,"timing model of the routed ptu_top with the partitions as hardened blocks at SS, 0.63 V, 100 C, functional mode, propagated clocks, extracted wires and no driving cells on the ports, with the constraints' derate of 5% on every cell and wire; exceptions with -through or -to are not in the model, so the model may be too tight",2195524,b02b942d5996eff9eccb8ee72a827d70b6c2ef34167ca0ac155416012967053f,A,3d2eaad,release_1_1,build/ptu_top/final.odb,9c149cac15a414d186475f02c7c8d44b25cb23ab49ea99599c7d020149ce2150
ptu_top_typical.lib,liberty,typical,"timing model of the routed ptu_top with the partitions as hardened blocks at TT, 0.70 V, 25 C, functional mode, propagated clocks, extracted wires and no driving cells on the ports, with the constraints' derate of 5% on every cell and wire; exceptions with -through or -to are not in the model, so the model may be too tight",2263301,b744300ef6fc6f8762132fa0d14c304aa052ef93a53983ac0c9b0837c282195b,A,3d2eaad,release_1_1,build/ptu_top/final.odb,9c149cac15a414d186475f02c7c8d44b25cb23ab49ea99599c7d020149ce2150
ptu_top_fast.lib,liberty,fast,"timing model of the routed ptu_top with the partitions as hardened blocks at FF, 0.77 V, 0 C, functional mode, propagated clocks, extracted wires and no driving cells on the ports, with the constraints' derate of 5% on every cell and wire; exceptions with -through or -to are not in the model, so the model may be too tight",2211318,de228f161933de259c04759ee3306bd8c4b32ef52e3e59921090626164aaaa0e,A,3d2eaad,release_1_1,build/ptu_top/final.odb,9c149cac15a414d186475f02c7c8d44b25cb23ab49ea99599c7d020149ce2150
ptu_top.v,verilog,,"routed netlist without supply pins, filler and tap cells left out",6838710,e9a5932781d9d3ccbdd0ed1cf7241fcb53b89ac5f32413b3d1c64f85066221e4,A,3d2eaad,release_1_1,build/ptu_top/final.odb,9c149cac15a414d186475f02c7c8d44b25cb23ab49ea99599c7d020149ce2150
ptu_top_pg.v,verilog,,"routed netlist with VDD and VSS ports and connections, filler and tap cells left out",8612862,fc00dfba01fc63a0d100a360e18ab9bdd3401388ed6bfb11526ed8a284b96c5e,A,3d2eaad,release_1_1,build/ptu_top/final.odb,9c149cac15a414d186475f02c7c8d44b25cb23ab49ea99599c7d020149ce2150
ptu_top_slow.spef,spef,slow,"parasitics of the routed top-level wires for the max RC corner; the kit has one set of extraction rules, so the three SPEF files are written from one extraction and carry the same values; the partitions' wires are in the partition's SPEF",94620336,0d15a9f92aaac08a6f1b9840a94f4d97fd9747161921c4574d9ee88f6105a43b,A,3d2eaad,release_1_1,build/ptu_top/final.odb,9c149cac15a414d186475f02c7c8d44b25cb23ab49ea99599c7d020149ce2150
ptu_top_typical.spef,spef,typical,"parasitics of the routed top-level wires for the typical RC corner; the kit has one set of extraction rules, so the three SPEF files are written from one extraction and carry the same values; the partitions' wires are in the partition's SPEF",94620336,0d15a9f92aaac08a6f1b9840a94f4d97fd9747161921c4574d9ee88f6105a43b,A,3d2eaad,release_1_1,build/ptu_top/final.odb,9c149cac15a414d186475f02c7c8d44b25cb23ab49ea99599c7d020149ce2150
ptu_top_fast.spef,spef,fast,"parasitics of the routed top-level wires for the min RC corner; the kit has one set of extraction rules, so the three SPEF files are written from one extraction and carry the same values; the partitions' wires are in the partition's SPEF",94620336,0d15a9f92aaac08a6f1b9840a94f4d97fd9747161921c4574d9ee88f6105a43b,A,3d2eaad,release_1_1,build/ptu_top/final.odb,9c149cac15a414d186475f02c7c8d44b25cb23ab49ea99599c7d020149ce2150
ptu_top_func.sdc,sdc,func,"functional mode, scan_en held at 0, propagated clocks; port budgets count from the register named by -reference_pin, the one nearest the clock tree's mean arrival on the extracted wires at the slow corner",352032,d1e0676c95bc5b838f79f446b5af0e9ca03b7eee1674b5e7e1facf3959e68bf4,A,3d2eaad,release_1_1,build/ptu_top/final.odb,9c149cac15a414d186475f02c7c8d44b25cb23ab49ea99599c7d020149ce2150
ptu_top_shift.sdc,sdc,shift,"scan shift mode, scan_en held at 1, every clock at 100 MHz, half the period on each side of every port",352541,28b1501f5e651743a71f166f160454961d7267a9c0f7eab242e5ef583740c561,A,3d2eaad,release_1_1,build/ptu_top/final.odb,9c149cac15a414d186475f02c7c8d44b25cb23ab49ea99599c7d020149ce2150
check.txt,checks,,"39 read-back checks of the files above, all passed",2604,28147d78318bafb75b87f4b304563048249764cf042483dcd38c7c4a3cdfc749,A,3d2eaad,release_1_1,build/ptu_top/final.odb,9c149cac15a414d186475f02c7c8d44b25cb23ab49ea99599c7d020149ce2150
