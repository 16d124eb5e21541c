file,kind,corner_or_mode,content,bytes,sha256,stepping,commit,run,database,database_sha256
ptu_part.gds,gds,,layout with the kit's cells; the SRAM macros are empty cells holding their LEF pins,36647924,f192031fe03b7b2ecebeaee41aa8d01629ccd36f4aba660f64f25970425a3fc2,A,3d2eaad,release_1_1,build/ptu_part/final.odb,fdc1a96e81ce8f985acc8e44c77768df857ba8a4a3cf6578c2f71f871dc1f76e
ptu_part.def,def,,"routed and filled layout, the DEF that the sign-off reads",32068664,b80900587f5bab159a9a1ec612459291e910928d1a42393177963817129d26f6,A,3d2eaad,release_1_1,build/ptu_part/final.odb,fdc1a96e81ce8f985acc8e44c77768df857ba8a4a3cf6578c2f71f871dc1f76e
ptu_part.lef,lef,,"block abstract: pins with their shapes and layers, every layer in use blocked over the die, VDD and VSS as supply pins",41258,fa735e2cd93a79166984a6746c2e8d7b843c978cfc7162e6a99240fce57cc66a,A,3d2eaad,release_1_1,build/ptu_part/final.odb,fdc1a96e81ce8f985acc8e44c77768df857ba8a4a3cf6578c2f71f871dc1f76e
ptu_part_slow.lib,liberty,slow,"timing model of the routed ptu_part at SS, 0.63 V, 100 C, functional mode, propagated clocks, extracted wires and no driving cells on the ports, with the constraints' derate of 5% on every cell and wire and of 10% on the SRAMs, which have a typical view only",687125,4d40706f64943f617f941b50f76e8896e500d814534b773e50af2c7ec4db19b3,A,3d2eaad,release_1_1,build/ptu_part/final.odb,fdc1a96e81ce8f985acc8e44c77768df857ba8a4a3cf6578c2f71f871dc1f76e
ptu_part_typical.lib,liberty,typical,"timing model of the routed ptu_part at TT, 0.70 V, 25 C, functional mode, propagated clocks, extracted wires and no driving cells on the ports, with the constraints' derate of 5% on every cell and wire and of 10% on the SRAMs, which have a typical view only",694932,bf862a4b42e3be6d90f6d274fdd66d95f4cdbcf77adadf47be84128f39d3309d,A,3d2eaad,release_1_1,build/ptu_part/final.odb,fdc1a96e81ce8f985acc8e44c77768df857ba8a4a3cf6578c2f71f871dc1f76e
ptu_part_fast.lib,liberty,fast,"timing model of the routed ptu_part at FF, 0.77 V, 0 C, functional mode, propagated clocks, extracted wires and no driving cells on the ports, with the constraints' derate of 5% on every cell and wire and of 10% on the SRAMs, which have a typical view only",687689,44d763c0fefe1ef14af37ca8fdb202328fb2813f70af42c95ec004ac233f1953,A,3d2eaad,release_1_1,build/ptu_part/final.odb,fdc1a96e81ce8f985acc8e44c77768df857ba8a4a3cf6578c2f71f871dc1f76e
ptu_part.v,verilog,,"routed netlist without supply pins, filler and tap cells left out",3328689,f003f8fdfc10e62c5e51196875260a44c515aed20ecc714fbac5fbcb65b64a1e,A,3d2eaad,release_1_1,build/ptu_part/final.odb,fdc1a96e81ce8f985acc8e44c77768df857ba8a4a3cf6578c2f71f871dc1f76e
ptu_part_pg.v,verilog,,"routed netlist with VDD and VSS ports and connections, filler and tap cells left out",4123071,9a55357d030a5dfaf4b94ba37d05e2a6fc9ac9dd398e438ccf4c2ced0dfa6dd3,A,3d2eaad,release_1_1,build/ptu_part/final.odb,fdc1a96e81ce8f985acc8e44c77768df857ba8a4a3cf6578c2f71f871dc1f76e
ptu_part_slow.spef,spef,slow,"parasitics of the routed wires for the max RC corner; the kit has one set of extraction rules, so the three SPEF files are written from one extraction and carry the same values",39941474,21435aaa392d3d8a183c92afe4a4380f0125bf8984d33ecd1b075a4389160f00,A,3d2eaad,release_1_1,build/ptu_part/final.odb,fdc1a96e81ce8f985acc8e44c77768df857ba8a4a3cf6578c2f71f871dc1f76e
ptu_part_typical.spef,spef,typical,"parasitics of the routed wires for the typical RC corner; the kit has one set of extraction rules, so the three SPEF files are written from one extraction and carry the same values",39941474,21435aaa392d3d8a183c92afe4a4380f0125bf8984d33ecd1b075a4389160f00,A,3d2eaad,release_1_1,build/ptu_part/final.odb,fdc1a96e81ce8f985acc8e44c77768df857ba8a4a3cf6578c2f71f871dc1f76e
ptu_part_fast.spef,spef,fast,"parasitics of the routed wires for the min RC corner; the kit has one set of extraction rules, so the three SPEF files are written from one extraction and carry the same values",39941474,21435aaa392d3d8a183c92afe4a4380f0125bf8984d33ecd1b075a4389160f00,A,3d2eaad,release_1_1,build/ptu_part/final.odb,fdc1a96e81ce8f985acc8e44c77768df857ba8a4a3cf6578c2f71f871dc1f76e
ptu_part_func.sdc,sdc,func,"functional mode, scan_en held at 0, propagated clocks; port budgets count from the register named by -reference_pin, the one nearest the clock tree's mean arrival on the extracted wires at the slow corner",104008,54586343ed5ff42a86ab5bcaf16927cbd9e9b1c927ea9db3754ad0a9c14dcff7,A,3d2eaad,release_1_1,build/ptu_part/final.odb,fdc1a96e81ce8f985acc8e44c77768df857ba8a4a3cf6578c2f71f871dc1f76e
ptu_part_shift.sdc,sdc,shift,"scan shift mode, scan_en held at 1, every clock at 100 MHz, half the period on each side of every port",104259,77ba75e04ac3cbad0cfe5847a2e68ceee2356df2a1694b3dbcbf777e048b1083,A,3d2eaad,release_1_1,build/ptu_part/final.odb,fdc1a96e81ce8f985acc8e44c77768df857ba8a4a3cf6578c2f71f871dc1f76e
check.txt,checks,,"39 read-back checks of the files above, all passed",2580,4ded193685e383116d4c0de6853a8ebbbbd11b734e3884d9ffabb1b802bd37c2,A,3d2eaad,release_1_1,build/ptu_part/final.odb,fdc1a96e81ce8f985acc8e44c77768df857ba8a4a3cf6578c2f71f871dc1f76e
