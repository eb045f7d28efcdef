# the five instances of the power_inventory_mismatch run, one memory in a 21.6 x 86.4 um core
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN class_inventory_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 23760 88560 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 400 BY 320 STEP 54 270 ;
COMPONENTS 5 ;
    - u_ifetch.g_bank\[0\].u_bank.u_macro fakeram_256x128 + FIXED ( 1080 1080 ) N ;
    - clkbuf_0_clk BUFx16f_ASAP7_75t_L + PLACED ( 18360 1080 ) N ;
    - u_ifetch.fetch_address\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 18360 1350 ) FS ;
    - hold12 HB1xp67_ASAP7_75t_R + PLACED ( 18360 1620 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + PLACED ( 18360 1890 ) FS ;
END COMPONENTS
END DESIGN
