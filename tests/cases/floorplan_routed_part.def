VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kdm_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 9936 1890 ) ;

ROW ROW_0 asap7sc7p5t 540 540 N DO 164 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 164 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 164 BY 1 STEP 54 0 ;

COMPONENTS 28 ;
- tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 540 540 ) N ;
- tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 540 810 ) FS ;
- tap_2 TAPCELL_ASAP7_75t_R + FIXED ( 540 1080 ) N ;
- flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 648 540 ) N ;
- flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1728 540 ) N ;
- flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2808 540 ) N ;
- flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 3888 540 ) N ;
- flop_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 4968 540 ) N ;
- flop_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 6048 540 ) N ;
- flop_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 7128 540 ) N ;
- flop_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 8208 540 ) N ;
- fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 9288 540 ) N ;
- fill_1 FILLERxp5_ASAP7_75t_R + PLACED ( 9342 540 ) N ;
- flop_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 648 810 ) FS ;
- flop_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 1728 810 ) FS ;
- flop_10 DFFHQNx1_ASAP7_75t_R + PLACED ( 2808 810 ) FS ;
- flop_11 DFFHQNx1_ASAP7_75t_R + PLACED ( 3888 810 ) FS ;
- flop_12 DFFHQNx1_ASAP7_75t_R + PLACED ( 4968 810 ) FS ;
- flop_13 DFFHQNx1_ASAP7_75t_R + PLACED ( 6048 810 ) FS ;
- decap_0 DECAPx10_ASAP7_75t_R + PLACED ( 7128 810 ) FS ;
- fill_2 FILLERxp5_ASAP7_75t_R + PLACED ( 8316 810 ) FS ;
- decap_1 DECAPx10_ASAP7_75t_R + PLACED ( 648 1080 ) N ;
- decap_2 DECAPx10_ASAP7_75t_R + PLACED ( 1836 1080 ) N ;
- decap_3 DECAPx10_ASAP7_75t_R + PLACED ( 3024 1080 ) N ;
- decap_4 DECAPx10_ASAP7_75t_R + PLACED ( 4212 1080 ) N ;
- decap_5 DECAPx10_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
- decap_6 DECAPx10_ASAP7_75t_R + PLACED ( 6588 1080 ) N ;
- decap_7 DECAPx10_ASAP7_75t_R + PLACED ( 7776 1080 ) N ;
END COMPONENTS

PINS 1 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 300 ) + PLACED ( 5000 0 ) N ;
END PINS

NETS 1 ;
- core_clk ( PIN core_clk ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( flop_3 CLK ) ( flop_4 CLK ) ( flop_5 CLK ) ( flop_6 CLK ) ( flop_7 CLK ) ( flop_8 CLK ) ( flop_9 CLK ) ( flop_10 CLK ) ( flop_11 CLK ) ( flop_12 CLK ) ( flop_13 CLK ) ;
END NETS

END DESIGN
