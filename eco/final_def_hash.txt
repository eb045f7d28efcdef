# written by scripts/base_layers.py from the final DEF of the flow-hash revision's release 1.3 database
# section, lines, sha256 of its lines in file order
header 1632 e1eeb05ef4f5a9250ebcadca275e647e5f060b8da1424cb93f172e01b937dff2
tracks 32 77e564fa20a01a893dd5fb4e6bf80f6df3665141907058a5ce71392a88dda43e
gcellgrid 2 d1d06ccc58a92d1f8e52b186f387fa28a7ca92444452615b0b6874ef15d56732
vias 18 c763ead73d0efd7bfd958cb4df09c87aa27b15c288e6ff9b59a908a7015420ce
nondefaultrules 14 cadcf0cc245f8c557fbb2dc97a9494eee97a25e2a2d7c3ba54955cbd105e42ef
components 375615 daa784c98880454e4674a65d5892bdd3e02cba786486d21f9316be923133633f
pins 4531 f0a39ad382449cb43df9d905edc27399c97c26745a577b7de19d7ae5862f85dd
blockages 31 13b9ecf4f2378f7c145496e821a4382ada8629a450c753beae4371608e6d87a6
specialnets 61532 568d115414eac9af55a74f60257744f5b71e61ee47e1d810afa5e62e3d54dbba
nets 1610088 1a919e13e74ffb624b8dfda90078af7bea0f1579ed365df6576a63d0ca659e9b
whole_def 02888580706f5cb7a06954f7eac5905c9f3a32a6a1a87abebf2b0b44674fdb26
