# The link SRAM has a LEF but no layout in the kit, and it is not named as a
# black box, so stream_gds.py must stop with "master fakeram7_256x32 has no
# layout" and write no GDS.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN harq_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_inverter INVx1_ASAP7_75t_L + PLACED ( 1080 540 ) N ;
    - u_link fakeram7_256x32 + PLACED ( 5000 5000 ) N ;
END COMPONENTS
NETS 1 ;
    - link_address ( u_inverter Y ) ( u_link addr_in[0] )
      + ROUTED M2 ( 1134 756 ) ( 5000 * ) VIA12
      NEW M1 ( 1134 756 ) ( * 1000 ) ;
END NETS
END DESIGN
