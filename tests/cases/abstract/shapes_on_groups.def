VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ppe_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 36800 10000 ) ;
TRACKS X 16 DO 575 STEP 64 LAYER M7 ;
VIAS 2 ;
    - via6_7_1600_288_3_6_114_114 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 82 82  + ENCLOSURE 11 14 0 11  + ROWCOL 3 6  ;
    - via7_8_1600_288_3_6_114_114 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 82 82  + ENCLOSURE 0 0 11 0  + ROWCOL 3 6  ;
END VIAS
PINS 2 ;
    - lkup_req_valid + NET lkup_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 8208 10000 ) S ;
    - lkup_rsp_valid + NET lkup_rsp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 84 )
        + PLACED ( 15024 10000 ) S ;
END PINS
BLOCKAGES 3 ;
    - LAYER M7 RECT ( 0 0 ) ( 4080 10000 ) ;
    - LAYER M7 RECT ( 12272 0 ) ( 16368 10000 ) ;
    - LAYER M7 RECT ( 24560 0 ) ( 28656 10000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 2700 ) ( 36800 2700 )
      NEW M9 1600 + SHAPE STRIPE ( 8208 0 ) ( 8208 10000 )
      NEW M6 0 + SHAPE STRIPE ( 14320 2700 ) via6_7_1600_288_3_6_114_114
      NEW M7 0 + SHAPE STRIPE ( 14320 2700 ) via7_8_1600_288_3_6_114_114 ;
END SPECIALNETS
NETS 1 ;
    - lkup_req_valid ( PIN lkup_req_valid )
      + ROUTED M5 ( 8208 9958 ) ( * 6032 ) VIA56
      NEW M6 ( 8208 6032 ) ( 8336 * ) VIA67
      NEW M7 ( 8336 6032 ) ( * 3504 ) VIA67
      NEW M6 ( 8336 3504 ) ( 12400 * ) VIA67
      NEW M7 ( 12400 3504 ) ( * 1200 ) ;
END NETS
END DESIGN
