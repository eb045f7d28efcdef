VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ppe_tile
  FOREIGN ppe_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 36.8 BY 10 ;
  PIN hdr_in_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.016 0.084 5.04 ;
    END
  END hdr_in_tvalid
  PIN lkup_req_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.196 9.916 8.22 10 ;
    END
  END lkup_req_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  7.408 0 9.008 10 ;
    END
  END VDD
  OBS
    LAYER M7 ;
      RECT 0.000 0.000 4.080 10.000 ;
      RECT 12.272 0.000 16.368 10.000 ;
      RECT 24.560 0.000 28.656 10.000 ;
     RECT  7.907 2.559 8.509 2.841 ;
     RECT  8.32 3.488 8.352 6.048 ;
    LAYER M1 ;
      RECT 0.000 0.000 36.800 10.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 36.800 10.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 36.800 10.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 36.800 10.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 0.108 4.992 ;
      RECT 0.000 5.064 0.108 10.000 ;
      RECT 0.108 0.000 36.800 10.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 36.800 9.892 ;
      RECT 0.000 9.892 8.172 10.000 ;
      RECT 8.244 9.892 36.800 10.000 ;
  END
END ppe_tile

END LIBRARY
