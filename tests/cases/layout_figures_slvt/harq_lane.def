VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN harq_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2700 1350 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 50 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 50 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 50 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
- low_0 INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- low_1 INVx1_ASAP7_75t_L + PLACED ( 324 0 ) N ;
- low_2 INVx1_ASAP7_75t_L + PLACED ( 648 0 ) N ;
- low_3 INVx1_ASAP7_75t_L + PLACED ( 972 0 ) N ;
- fast_0 INVx1_ASAP7_75t_SL + PLACED ( 0 270 ) FS ;
- fast_1 INVx1_ASAP7_75t_SL + PLACED ( 324 270 ) FS ;
- fast_2 INVx1_ASAP7_75t_SL + PLACED ( 648 270 ) FS ;
- fast_3 INVx1_ASAP7_75t_SL + PLACED ( 972 270 ) FS ;
END COMPONENTS
END DESIGN
