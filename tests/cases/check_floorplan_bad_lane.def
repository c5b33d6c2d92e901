# Lane placement that the floorplan check must refuse
# Its pins sit on the west edge, one chain runs through flops on two clocks, the design has one chain where six are
# due, and the cells fill a tenth of the rows.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qpv_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 360 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) FS ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 5400 1080 ) FS ;
    - flop_c SDFHx1_ASAP7_75t_R + PLACED ( 8640 1350 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 24 5400 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 24 6480 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 24 7560 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 24 2160 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 24 3240 ) N ;
    - lane_res_valid + NET lane_res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -18 0 ) ( 18 36 ) + PLACED ( 10800 0 ) N ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( flop_a CLK ) ( flop_c CLK ) ;
    - ring_clk ( PIN ring_clk ) ( flop_b CLK ) ;
    - scan_en ( PIN scan_en ) ( flop_a SE ) ( flop_b SE ) ( flop_c SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) ;
    - chain_ab ( flop_a QN ) ( flop_b SI ) ( flop_c D ) ;
    - chain_bc ( flop_b QN ) ( flop_c SI ) ;
    - lane_res_valid ( PIN lane_res_valid ) ;
    - scan_out[0] ( flop_c QN ) ( PIN scan_out[0] ) ;
END NETS
END DESIGN
