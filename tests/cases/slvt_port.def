VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trc_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 360 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
  - u_tap TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) FS ;
  - u_fast_a INVx2_ASAP7_75t_SL + PLACED ( 2160 1080 ) FS ;
  - u_fast_b INVx2_ASAP7_75t_SL + PLACED ( 4320 1080 ) FS ;
  - u_fast_c BUFx2_ASAP7_75t_SL + PLACED ( 2160 1350 ) N ;
  - u_regular INVx2_ASAP7_75t_R + PLACED ( 4320 1350 ) N ;
END COMPONENTS
END DESIGN
