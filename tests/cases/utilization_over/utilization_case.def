# six flops in a 5.4 x 0.54 um core, 60% of it, over either revision's bound
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - flop_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
    - flop_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1350 ) FS ;
END COMPONENTS
END DESIGN
