# written by scripts/base_layers.py from the final DEF of release E2-1.0, base revision, rebuilt from commit 8dc5437 at eight threads
# section, lines, sha256 of its lines in file order
header 2859 3b55f69c8cf286fa1d41e7d001edb9ca05f272b7020f3eadc7e05766f9d29507
tracks 32 7fa41077518a740f742611a2615cf9188d0ecf1f9fba216264635b0ed838a00e
gcellgrid 2 f8b6e1492239de8121ca05e25f590315e5c385d5c417a7cb2cbaecbd1ad76763
vias 23 ca2340806e342b99ce85c3d1b8320beb03532648fa8e5415d96dd2d64eff2ce9
nondefaultrules 14 cadcf0cc245f8c557fbb2dc97a9494eee97a25e2a2d7c3ba54955cbd105e42ef
components 687217 e56c462042cd7920674247e543844d08be75caa410420a929aabcb4a430f4379
pins 4567 b11f342973d9c793f9d1a75d23bfe2c4277f6888c951a6fbf3ada7e97e05ccf9
blockages 39 ab2eca4d377d24fa437233570f73ad7bf65293549a23d24ee2053cd1510e4d09
specialnets 108264 3a09ca3052d5ed027dcda53019e17d18b4f00b28851312a4cb0ca007d271dd70
nets 3093626 2077c3480aecc3f46d4f3d81a3e14c32913230db30ef2ea5263c7846a749ccca
whole_def f7d6a0e91f78e9005972db28b1092c3e31595283514ef773d5292eb19e7dd071
