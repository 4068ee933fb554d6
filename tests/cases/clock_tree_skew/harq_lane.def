VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN harq_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 100 BY 1 STEP 54 0 ;
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -12 ) ( 12 12 )
    + PLACED ( 0 1350 ) N ;
- d + NET d + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -12 ) ( 12 12 )
    + PLACED ( 0 270 ) N ;
- q + NET q + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -12 ) ( 12 12 )
    + PLACED ( 5400 270 ) N ;
END PINS
COMPONENTS 16 ;
- clock_root BUFx4_ASAP7_75t_L + PLACED ( 540 1350 ) FS ;
- first_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 270 ) FS ;
- second_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 270 ) FS ;
- third_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 270 ) FS ;
- delay_1 BUFx2_ASAP7_75t_L + PLACED ( 324 1620 ) N ;
- delay_2 BUFx2_ASAP7_75t_L + PLACED ( 648 1620 ) N ;
- delay_3 BUFx2_ASAP7_75t_L + PLACED ( 972 1620 ) N ;
- delay_4 BUFx2_ASAP7_75t_L + PLACED ( 1296 1620 ) N ;
- delay_5 BUFx2_ASAP7_75t_L + PLACED ( 1620 1620 ) N ;
- delay_6 BUFx2_ASAP7_75t_L + PLACED ( 1944 1620 ) N ;
- delay_7 BUFx2_ASAP7_75t_L + PLACED ( 2268 1620 ) N ;
- delay_8 BUFx2_ASAP7_75t_L + PLACED ( 2592 1620 ) N ;
- delay_9 BUFx2_ASAP7_75t_L + PLACED ( 2916 1620 ) N ;
- delay_10 BUFx2_ASAP7_75t_L + PLACED ( 3240 1620 ) N ;
- delay_11 BUFx2_ASAP7_75t_L + PLACED ( 3564 1620 ) N ;
- delay_12 BUFx2_ASAP7_75t_L + PLACED ( 3888 1620 ) N ;
END COMPONENTS
NETS 18 ;
- clk ( PIN clk ) ( clock_root A ) ;
- clk_root ( clock_root Y ) ( first_reg CLK ) ( second_reg CLK ) ( delay_1 A ) ;
- clk_delay_1 ( delay_1 Y ) ( delay_2 A ) ;
- clk_delay_2 ( delay_2 Y ) ( delay_3 A ) ;
- clk_delay_3 ( delay_3 Y ) ( delay_4 A ) ;
- clk_delay_4 ( delay_4 Y ) ( delay_5 A ) ;
- clk_delay_5 ( delay_5 Y ) ( delay_6 A ) ;
- clk_delay_6 ( delay_6 Y ) ( delay_7 A ) ;
- clk_delay_7 ( delay_7 Y ) ( delay_8 A ) ;
- clk_delay_8 ( delay_8 Y ) ( delay_9 A ) ;
- clk_delay_9 ( delay_9 Y ) ( delay_10 A ) ;
- clk_delay_10 ( delay_10 Y ) ( delay_11 A ) ;
- clk_delay_11 ( delay_11 Y ) ( delay_12 A ) ;
- clk_late ( delay_12 Y ) ( third_reg CLK ) ;
- d ( PIN d ) ( first_reg D ) ;
- first_q ( first_reg QN ) ( second_reg D ) ;
- second_q ( second_reg QN ) ( third_reg D ) ;
- q ( third_reg QN ) ( PIN q ) ;
END NETS
END DESIGN
