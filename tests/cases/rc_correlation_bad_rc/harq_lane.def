VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN harq_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 54000 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 1000 BY 1 STEP 54 0 ;
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( 0 -12 ) ( 96 12 )
    + PLACED ( 0 1356 ) N ;
END PINS
COMPONENTS 3 ;
- near_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 540 ) N ;
- far_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 51840 540 ) N ;
- back_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
END COMPONENTS
NETS 4 ;
- clk ( PIN clk ) ( near_reg CLK ) ( far_reg CLK ) ( back_reg CLK ) ;
- near_q ( near_reg QN ) ( far_reg D ) ;
- far_q ( far_reg QN ) ( back_reg D ) ;
- back_q ( back_reg QN ) ( near_reg D ) ;
END NETS
END DESIGN
