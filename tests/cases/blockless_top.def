VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 43200 21600 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 720 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
  - u_tap TAPCELL_ASAP7_75t_L + FIXED ( 2160 2160 ) FS ;
  - u_cell_a INVx2_ASAP7_75t_R + PLACED ( 4320 2160 ) FS ;
  - u_cell_b INVx2_ASAP7_75t_L + PLACED ( 4320 2430 ) N ;
END COMPONENTS
END DESIGN
