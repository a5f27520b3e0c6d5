bad29d53097cee731399a64da8efe4416adc9625a384d2fb5a041b238b8251aa  build/besra_tc/8_final.def
cb6d8e473fd8dddc8a2198af6fe52bf383a2528f125ebc14074baeb62b2d80fa  build/besra_tile/6_final.def
313acac558bb8983ccbaf3f25eef733963de75cbb9f0a17cd857085ef3c3538f  build/besra_tile/6_final.gds
77724edb771ce9325b898a38c033442d7d956d6e709bcfd7c228b276e2f21409  build/besra_tile/views/besra_tile.lef
c81a1e4347d7f9e0870995332feeba26a64c8cfd17c640900cdae7547be56947  build/besra_tile/views/besra_tile_ss.lib
639a7ce7d4a706483274b3812cccf7c90d1478e74f0bb159fec5e443479cc390  build/besra_tile/views/besra_tile_tt.lib
73f4477e952610f7daf5ddcdc4852b7367601ac221825f35ecfcd49c604e02ff  build/besra_tile/views/besra_tile_ff.lib
a544e528b49b03a1edcff143ce7edec6c2b94e8c4f7143706f709e9c8ea9ece3  build/besra_tile/views/besra_tile_clock_ff.tcl
7a0f0fa97d566825eb20efc683ad4430f8652b183f01a995d80a356d17935d77  build/besra_tile/views/besra_tile_scan.tcl
