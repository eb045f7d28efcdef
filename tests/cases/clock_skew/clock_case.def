# flop_1 is clocked through six buffers that flop_0 does not see, so clk skew is far over 40 ps
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 32000 20000 ) ;
COMPONENTS 9 ;
- flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 2052 2160 ) N ;
- flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 28026 2160 ) N ;
- flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 2052 17280 ) N ;
- delay_0 BUFx2_ASAP7_75t_R + PLACED ( 6048 2160 ) N ;
- delay_1 BUFx2_ASAP7_75t_R + PLACED ( 10044 2160 ) N ;
- delay_2 BUFx2_ASAP7_75t_R + PLACED ( 14040 2160 ) N ;
- delay_3 BUFx2_ASAP7_75t_R + PLACED ( 18036 2160 ) N ;
- delay_4 BUFx2_ASAP7_75t_R + PLACED ( 22032 2160 ) N ;
- delay_5 BUFx2_ASAP7_75t_R + PLACED ( 26028 2160 ) N ;
END COMPONENTS
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -18 0 ) ( 18 72 ) + PLACED ( 16000 0 ) N ;
- lite_clk + NET lite_clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -18 0 ) ( 18 72 ) + PLACED ( 17000 0 ) N ;
- data + NET data + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -18 0 ) ( 18 72 ) + PLACED ( 15000 0 ) N ;
END PINS
NETS 11 ;
- clk ( PIN clk ) ( flop_0 CLK ) ( delay_0 A ) ;
- clk_1 ( delay_0 Y ) ( delay_1 A ) ;
- clk_2 ( delay_1 Y ) ( delay_2 A ) ;
- clk_3 ( delay_2 Y ) ( delay_3 A ) ;
- clk_4 ( delay_3 Y ) ( delay_4 A ) ;
- clk_5 ( delay_4 Y ) ( delay_5 A ) ;
- clk_6 ( delay_5 Y ) ( flop_1 CLK ) ;
- lite_clk ( PIN lite_clk ) ( flop_2 CLK ) ;
- data ( PIN data ) ( flop_0 D ) ( flop_0 SI ) ( flop_0 SE ) ( flop_1 SE ) ( flop_2 SE ) ;
- q_0 ( flop_0 QN ) ( flop_1 D ) ( flop_1 SI ) ;
- q_1 ( flop_1 QN ) ( flop_2 D ) ( flop_2 SI ) ;
END NETS
END DESIGN
