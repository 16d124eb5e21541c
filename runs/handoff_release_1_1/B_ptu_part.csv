file,kind,corner_or_mode,content,bytes,sha256,stepping,commit,run,database,database_sha256
ptu_part.gds,gds,,layout with the kit's cells; the SRAM macros are empty cells holding their LEF pins,36658552,312649d3cb491b345f6b49ce711ba0b3c265e578cd81cc954e81be8fdac9e3c5,B,3d2eaad,release_1_1,build/ptu_part_b/final.odb,f93ea4b59d79e9888e86676935d5ba2047a4d9e239e10bc8f5cd059a8d4bb878
ptu_part.def,def,,"routed and filled layout, the DEF that the sign-off reads",32076323,ce892fbe12ea2a519b4cf10964ef25204cc3cd7f83c258058d6db58cbf97c9e3,B,3d2eaad,release_1_1,build/ptu_part_b/final.odb,f93ea4b59d79e9888e86676935d5ba2047a4d9e239e10bc8f5cd059a8d4bb878
ptu_part.lef,lef,,"block abstract: pins with their shapes and layers, every layer in use blocked over the die, VDD and VSS as supply pins",41258,fa735e2cd93a79166984a6746c2e8d7b843c978cfc7162e6a99240fce57cc66a,B,3d2eaad,release_1_1,build/ptu_part_b/final.odb,f93ea4b59d79e9888e86676935d5ba2047a4d9e239e10bc8f5cd059a8d4bb878
ptu_part_slow.lib,liberty,slow,"timing model of the routed ptu_part at SS, 0.63 V, 100 C, functional mode, propagated clocks, extracted wires and no driving cells on the ports, with the constraints' derate of 5% on every cell and wire and of 10% on the SRAMs, which have a typical view only",687454,51bc9e6c17d22b51f920008c29d7b65588d3f1664c0191fd60650858740106d3,B,3d2eaad,release_1_1,build/ptu_part_b/final.odb,f93ea4b59d79e9888e86676935d5ba2047a4d9e239e10bc8f5cd059a8d4bb878
ptu_part_typical.lib,liberty,typical,"timing model of the routed ptu_part at TT, 0.70 V, 25 C, functional mode, propagated clocks, extracted wires and no driving cells on the ports, with the constraints' derate of 5% on every cell and wire and of 10% on the SRAMs, which have a typical view only",694924,65f1c08ad63248203b43273c3b0f94b0d46c6554f8b17e7bfbadd9e24334fa7c,B,3d2eaad,release_1_1,build/ptu_part_b/final.odb,f93ea4b59d79e9888e86676935d5ba2047a4d9e239e10bc8f5cd059a8d4bb878
ptu_part_fast.lib,liberty,fast,"timing model of the routed ptu_part at FF, 0.77 V, 0 C, functional mode, propagated clocks, extracted wires and no driving cells on the ports, with the constraints' derate of 5% on every cell and wire and of 10% on the SRAMs, which have a typical view only",687950,2fdbbcfa5677d4406fa6da8e9f641ae42cf9e6e503008ea767f82d26aeefb604,B,3d2eaad,release_1_1,build/ptu_part_b/final.odb,f93ea4b59d79e9888e86676935d5ba2047a4d9e239e10bc8f5cd059a8d4bb878
ptu_part.v,verilog,,"routed netlist without supply pins, filler and tap cells left out",3328872,7efbb491c4093a64c1c75491a377a8a29d8b01ae7a3f1abfaf6cbc7a5e9f51fb,B,3d2eaad,release_1_1,build/ptu_part_b/final.odb,f93ea4b59d79e9888e86676935d5ba2047a4d9e239e10bc8f5cd059a8d4bb878
ptu_part_pg.v,verilog,,"routed netlist with VDD and VSS ports and connections, filler and tap cells left out",4123254,472092252d3f7aa50a15ea27104995bf2c5e52aa202aedfd73b86004f2eb4049,B,3d2eaad,release_1_1,build/ptu_part_b/final.odb,f93ea4b59d79e9888e86676935d5ba2047a4d9e239e10bc8f5cd059a8d4bb878
ptu_part_slow.spef,spef,slow,"parasitics of the routed wires for the max RC corner; the kit has one set of extraction rules, so the three SPEF files are written from one extraction and carry the same values",39953648,e3c23ac64231e4410b800e24aa15fe383448a8ba420775a8ae84c21cfcd17363,B,3d2eaad,release_1_1,build/ptu_part_b/final.odb,f93ea4b59d79e9888e86676935d5ba2047a4d9e239e10bc8f5cd059a8d4bb878
ptu_part_typical.spef,spef,typical,"parasitics of the routed wires for the typical RC corner; the kit has one set of extraction rules, so the three SPEF files are written from one extraction and carry the same values",39953648,e3c23ac64231e4410b800e24aa15fe383448a8ba420775a8ae84c21cfcd17363,B,3d2eaad,release_1_1,build/ptu_part_b/final.odb,f93ea4b59d79e9888e86676935d5ba2047a4d9e239e10bc8f5cd059a8d4bb878
ptu_part_fast.spef,spef,fast,"parasitics of the routed wires for the min RC corner; the kit has one set of extraction rules, so the three SPEF files are written from one extraction and carry the same values",39953648,e3c23ac64231e4410b800e24aa15fe383448a8ba420775a8ae84c21cfcd17363,B,3d2eaad,release_1_1,build/ptu_part_b/final.odb,f93ea4b59d79e9888e86676935d5ba2047a4d9e239e10bc8f5cd059a8d4bb878
ptu_part_func.sdc,sdc,func,"functional mode, scan_en held at 0, propagated clocks; port budgets count from the register named by -reference_pin, the one nearest the clock tree's mean arrival on the extracted wires at the slow corner",121508,f5a20ffd99bb9d01f2a42ec7d898a48ca4d717538a6b27fef53724e414c37778,B,3d2eaad,release_1_1,build/ptu_part_b/final.odb,f93ea4b59d79e9888e86676935d5ba2047a4d9e239e10bc8f5cd059a8d4bb878
ptu_part_shift.sdc,sdc,shift,"scan shift mode, scan_en held at 1, every clock at 100 MHz, half the period on each side of every port",121759,29d3739c700b6eee190587470d592bbc61a9a2331fd903dbbddd02d289e901f0,B,3d2eaad,release_1_1,build/ptu_part_b/final.odb,f93ea4b59d79e9888e86676935d5ba2047a4d9e239e10bc8f5cd059a8d4bb878
check.txt,checks,,"39 read-back checks of the files above, all passed",2580,f8bcaaf1c80038711d2f4412fe6a9649dd24f6089e5b275598c957adc0e07882,B,3d2eaad,release_1_1,build/ptu_part_b/final.odb,f93ea4b59d79e9888e86676935d5ba2047a4d9e239e10bc8f5cd059a8d4bb878
