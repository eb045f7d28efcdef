# net n_0 reaches its cell pins through VIA12, which is allowed, and net n_1
# runs one wire on M1. The case has no macros and no chains, so those items
# fail as well.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN m1_wire_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 16000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 28 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- invert_0 INVx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
- buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 1242 1080 ) N ;
- buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 1512 1080 ) N ;
END COMPONENTS
PINS 1 ;
- hdr_in_tvalid + NET hdr_in_tvalid + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 84 12 ) + PLACED ( 0 1224 ) E ;
END PINS
BLOCKAGES 1 ;
- LAYER M7 RECT ( 0 0 ) ( 5333 10000 ) ;
END BLOCKAGES
NETS 3 ;
- hdr_in_tvalid ( PIN hdr_in_tvalid ) ( invert_0 A )
  + ROUTED M4 ( 42 1224 ) ( 1134 * ) VIA34
  NEW M3 ( 1134 1224 ) ( * 1152 ) VIA23
  NEW M2 ( 1134 1152 ) VIA12
  NEW M1 ( 1134 1152 ) VIA12 ;
- n_0 ( invert_0 Y ) ( buffer_0 A )
  + ROUTED M1 ( 1188 1224 ) VIA12
  NEW M2 ( 1188 1224 ) ( 1296 * )
  NEW M1 ( 1296 1224 ) VIA12 ;
- n_1 ( buffer_0 Y ) ( buffer_1 A )
  + ROUTED M1 ( 1458 1224 ) ( * 1296 ) ( 1566 * ) ;
END NETS
END DESIGN
