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
COMPONENTS 3 ;
- first_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 270 ) FS ;
- second_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 270 ) FS ;
- third_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 270 ) FS ;
END COMPONENTS
NETS 5 ;
- clk ( PIN clk ) ( first_reg CLK ) ( second_reg CLK ) ( third_reg CLK ) ;
- d ( PIN d ) ( first_reg D ) ;
- first_q ( first_reg QN ) ( second_reg D ) ;
- second_q ( second_reg QN ) ( third_reg D ) ;
- q ( third_reg QN ) ( PIN q ) ;
END NETS
END DESIGN
