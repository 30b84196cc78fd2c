VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crossing_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 66960 131760 ) ;
ROW ROW_0 asap7sc7p5t 1080 120000 N DO 1200 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_ab_buffer.u_high sram_2clk_128x64 + FIXED ( 1080 26712 ) S ;
    - u_ab_buffer.u_low sram_2clk_128x64 + FIXED ( 49160 26712 ) FS ;
    - u_ba_buffer.u_high sram_2clk_128x64 + FIXED ( 1080 1080 ) FN ;
    - u_ba_buffer.u_low sram_2clk_128x64 + FIXED ( 49160 1080 ) N ;
END COMPONENTS
PINS 6 ;
    - clk_a + NET clk_a + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 0 20000 ) E ;
    - a_wr_valid + NET a_wr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 0 100000 ) E ;
    - clk_b + NET clk_b + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 66960 100000 ) W ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 5000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 30000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M6 ( -100 -100 ) ( 100 100 ) + FIXED ( 33480 128493 ) N ;
END PINS
NETS 2 ;
    - clk_a ( PIN clk_a ) ( u_ab_buffer.u_high clk0 ) ( u_ab_buffer.u_low clk0 ) ( u_ba_buffer.u_high clk1 ) ( u_ba_buffer.u_low clk1 ) + USE SIGNAL ;
    - clk_b ( PIN clk_b ) ( u_ab_buffer.u_high clk1 ) ( u_ab_buffer.u_low clk1 ) ( u_ba_buffer.u_high clk0 ) ( u_ba_buffer.u_low clk0 ) + USE SIGNAL ;
END NETS
END DESIGN
