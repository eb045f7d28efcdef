# written by scripts/base_layers.py from the final DEF of the two-engine derivative's base revision at release E2-1.1
# section, lines, sha256 of its lines in file order
header 2859 3b55f69c8cf286fa1d41e7d001edb9ca05f272b7020f3eadc7e05766f9d29507
tracks 32 7fa41077518a740f742611a2615cf9188d0ecf1f9fba216264635b0ed838a00e
gcellgrid 2 f8b6e1492239de8121ca05e25f590315e5c385d5c417a7cb2cbaecbd1ad76763
vias 23 ca2340806e342b99ce85c3d1b8320beb03532648fa8e5415d96dd2d64eff2ce9
nondefaultrules 14 cadcf0cc245f8c557fbb2dc97a9494eee97a25e2a2d7c3ba54955cbd105e42ef
components 692332 16c33cd4b1ed21d104e13dc4fe1fdb1a03bb66bad9b380e825ef40134abe4cb1
pins 4567 b11f342973d9c793f9d1a75d23bfe2c4277f6888c951a6fbf3ada7e97e05ccf9
blockages 39 ab2eca4d377d24fa437233570f73ad7bf65293549a23d24ee2053cd1510e4d09
specialnets 108264 3a09ca3052d5ed027dcda53019e17d18b4f00b28851312a4cb0ca007d271dd70
nets 3011300 da5cecdb6a92bdf360cfae2ff43037bd89c50be5dd52be01c5c8a4c323d3f4b7
whole_def 452c434eeb526494de630a1ccffa3073466c08623fd8a378da72b42f8048ad42
