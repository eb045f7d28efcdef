# memory_1 is rotated, the macros leave a 5 um channel, flop_3 sits in the keep-out and on
# lite_clk, an inverter in the chain is not counted, the chain ends on a reset synchronizer's
# first stage, hdr_in_tvalid is on the east edge and M7 has no reservation
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30240 20160 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 11880 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 12150 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 12420 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 12690 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 12960 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1080 13230 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1080 13500 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1080 13770 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1080 14040 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1080 14310 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1080 14580 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1080 14850 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1080 15120 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1080 15390 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1080 15660 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1080 15930 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1080 16200 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1080 16470 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1080 16740 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1080 17010 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1080 17280 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1080 17550 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1080 17820 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1080 18090 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 1080 18360 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 1080 18630 FS DO 520 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
- memory_0 fakeram7_64x21 + FIXED ( 3000 3000 ) N ;
- memory_1 fakeram7_64x21 + FIXED ( 13510 3000 ) S ;
- flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 20034 1080 ) N ;
- flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 22032 1080 ) N ;
- flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 24030 1080 ) N ;
- flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 8586 3240 ) N ;
- invert_0 INVx1_ASAP7_75t_L + PLACED ( 26028 1080 ) N ;
- scan_out_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 26028 1620 ) N ;
- tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 20034 1620 ) N ;
- reset_invert INVx1_ASAP7_75t_L + PLACED ( 24030 1620 ) N ;
END COMPONENTS
PINS 9 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -18 0 ) ( 18 72 ) + PLACED ( 15000 0 ) N ;
- lite_clk + NET lite_clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -18 0 ) ( 18 72 ) + PLACED ( 16000 0 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -18 0 ) ( 18 72 ) + PLACED ( 14000 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -18 0 ) ( 18 72 ) + PLACED ( 17000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -18 0 ) ( 18 72 ) + PLACED ( 18000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -18 0 ) ( 18 72 ) + PLACED ( 19000 0 ) N ;
- hdr_in_tvalid + NET hdr_in_tvalid + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -18 ) ( 72 18 ) + PLACED ( 30240 5000 ) W ;
- hdr_out_tvalid + NET hdr_out_tvalid + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -18 ) ( 72 18 ) + PLACED ( 30240 8000 ) W ;
- lkup_req_valid + NET lkup_req_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -18 0 ) ( 18 72 ) + PLACED ( 15000 20160 ) S ;
END PINS
NETS 13 ;
- clk ( PIN clk ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( memory_0 clk ) ( memory_1 clk ) ;
- lite_clk ( PIN lite_clk ) ( flop_3 CLK ) ;
- scan_en ( PIN scan_en ) ( flop_0 SE ) ( flop_1 SE ) ( flop_2 SE ) ( flop_3 SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI ) ;
- q_0 ( flop_0 QN ) ( flop_1 SI ) ( flop_1 D ) ;
- q_1 ( flop_1 QN ) ( flop_2 SI ) ( flop_2 D ) ;
- q_2 ( flop_2 QN ) ( invert_0 A ) ;
- rst_n ( PIN rst_n ) ( reset_invert A ) ;
- reset ( reset_invert Y ) ( flop_3 D ) ;
- q_2_inverted ( invert_0 Y ) ( flop_3 SI ) ;
- q_3 ( flop_3 QN ) ( scan_out_buffer_0 A ) ( PIN hdr_out_tvalid ) ( PIN lkup_req_valid ) ;
- scan_out[0] ( scan_out_buffer_0 Y ) ( PIN scan_out[0] ) ;
- low ( tie_0 L ) ( flop_0 D ) ( PIN hdr_in_tvalid ) ;
END NETS
END DESIGN
