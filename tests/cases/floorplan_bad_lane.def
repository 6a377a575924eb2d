VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN irb_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 195000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1080 10800 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 60000 N DO 600 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_subnet0 fakeram_256x64 + PLACED ( 1080 56000 ) N ;
    - u_subnet1 fakeram_256x64 + PLACED ( 27800 56000 ) N ;
    - u_way0 fakeram_256x128 + PLACED ( 60000 14000 ) S ;
    - u_first SDFHx1_ASAP7_75t_R + PLACED ( 100000 10800 ) N ;
    - u_second SDFHx1_ASAP7_75t_R + PLACED ( 110000 10800 ) N ;
    - u_loose SDFHx1_ASAP7_75t_R + PLACED ( 120000 10800 ) N ;
    - u_hold BUFx2_ASAP7_75t_R + PLACED ( 18200 60000 ) N ;
END COMPONENTS
PINS 7 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 97000 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 98000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 99000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 100000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M7 ( -12 0 ) ( 12 100 ) + PLACED ( 101000 0 ) N ;
    - hdr_valid + NET hdr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 0 ) + PLACED ( 20000 100000 ) N ;
    - desc_valid + NET desc_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 0 12 ) + PLACED ( 195000 90000 ) N ;
END PINS
NETS 9 ;
    - core_clk ( PIN core_clk ) ( u_first CLK ) ( u_loose CLK ) ;
    - rst_n ( PIN rst_n ) ( u_second CLK ) ;
    - scan_en ( PIN scan_en ) ( u_first SE ) ( u_second SE ) ( u_loose SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_first SI ) ;
    - chain_0 ( u_first QN ) ( u_hold A ) ;
    - chain_1 ( u_hold Y ) ( u_second SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_second QN ) ;
    - hdr_valid ( PIN hdr_valid ) ( u_first D ) ;
    - desc_valid ( PIN desc_valid ) ( u_loose QN ) ;
END NETS
END DESIGN
