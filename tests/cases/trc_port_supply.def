VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trc_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
  - u_cell_a INVx2_ASAP7_75t_R + PLACED ( 2160 1080 ) FS ;
  - u_cell_b INVx2_ASAP7_75t_R + PLACED ( 4320 1080 ) FS ;
END COMPONENTS
NETS 1 ;
  - n1 ( u_cell_a Y ) ( u_cell_b A ) ;
END NETS
END DESIGN
