VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trc_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 68040 60480 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1222 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 1222 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 1222 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
  - u_stray fakeram7_256x32 + FIXED ( 60000 10000 ) N ;
  - u_cell_a INVx2_ASAP7_75t_R + PLACED ( 2160 1080 ) FS ;
  - u_cell_b INVx2_ASAP7_75t_R + PLACED ( 4320 1350 ) N ;
END COMPONENTS
PINS 3 ;
  - link_valid + NET link_valid + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 192 ) + PLACED ( 20000 0 ) N ;
  - clk_dbg + NET clk_dbg + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 192 ) + PLACED ( 64000 60480 ) S ;
  - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
    + LAYER M7 ( -500 -500 ) ( 500 500 ) + PLACED ( 30000 30000 ) N ;
END PINS
NETS 3 ;
  - link_valid ( PIN link_valid ) ( u_cell_a A ) ;
  - clk_dbg ( PIN clk_dbg ) ( u_cell_b A ) ;
  - n1 ( u_cell_a Y ) ;
END NETS
SPECIALNETS 1 ;
  - VDD ( PIN VDD ) + USE POWER ;
END SPECIALNETS
END DESIGN
