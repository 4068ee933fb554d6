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
- flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- flop_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
- flop_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
- flop_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 270 ) FS ;
- flop_4 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 540 ) N ;
- flop_5 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 540 ) N ;
- flop_6 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 810 ) FS ;
- flop_7 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 810 ) FS ;
END COMPONENTS
END DESIGN
