# Release 1.1's partition as handed off in run 043 and the release 1.1 top's DEF and netlist from run 043's build:
# eco-start-check compares the rebuilt files that the ECO starts from. The partition GDS's digest is taken with the
# GDS dates (BGNLIB and BGNSTR) zeroed, since each stream writes its own; its file digest in the hand-off is d7ea2e26...
8abbeba4d42d70c159a74245adcd7881cbf1e78968bddf92a50fd587e0970055  build/aff_band/6_1_eco.gds
8dfaec5e822c0a97abac2c9a2cf6e8f4d7bc9ec699e0f04222fc9ec8b0dfb7ee  build/aff_band/views/aff_band.lef
1202b8221532d124b5e3bfb3c7301c2646ea6618a890f998dbc2c63520af8a97  build/aff_band/views/aff_band_slow.lib
3f35755e24254be32623dfbc4e40c08e0296fa47638e732b1e38bb8be3ef3990  build/aff_band/views/aff_band_typ.lib
4309b3af0b60efc9a34835e7a1c21aad112f8d8af5a6c184f505aec19fe8627e  build/aff_band/views/aff_band_fast.lib
ef071156585a37979887f37023025c29c2193c423c19d6d4d88026dd64dc5684  build/aff_top/6_1_eco.def
a3dd62e1168f554529df9ae853091e69212f8a978dc6507e2d3edd82f9c8a80b  build/aff_top/6_1_eco.v
