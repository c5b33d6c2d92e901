VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rail_ends_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 19440 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 320 BY 1 STEP 54 0 ;
VIAS 4 ;
    - via1_2_17262_18_1_480_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 480  ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( 27 -9 ) ( 45 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT V2 ( -45 -9 ) ( -27 9 ) ;
    - VIA34_1_2_58_52 + RECT M3 ( -40 -17 ) ( 40 17 ) + RECT M4 ( -46 -12 ) ( 46 12 ) + RECT V3 ( 17 -12 ) ( 35 12 ) + RECT V3 ( -35 -12 ) ( -17 12 ) ;
    - VIA45_1_2_58_58 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) + RECT V4 ( 17 -12 ) ( 41 12 ) + RECT V4 ( -41 -12 ) ( -17 12 ) ;
END VIAS
COMPONENTS 3 ;
    - clkbuf_leaf_0_clk BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2160 1080 ) N ;
    - reg0 DFFHQNx1_ASAP7_75t_R + PLACED ( 8100 1080 ) N ;
    - logic0 INVx2_ASAP7_75t_R + PLACED ( 14040 1350 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 1572 1000 ) ( 1572 2240 )
      NEW M5 120 + SHAPE STRIPE ( 6972 1000 ) ( 6972 2240 )
      NEW M5 120 + SHAPE STRIPE ( 12372 1000 ) ( 12372 2240 )
      NEW M5 120 + SHAPE STRIPE ( 17772 1000 ) ( 17772 2240 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 18360 1080 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 18360 1080 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 9720 1080 ) via1_2_17262_18_1_480_36_36
      NEW M4 0 + SHAPE STRIPE ( 1572 1080 ) VIA45_1_2_58_58
      NEW M3 0 + SHAPE STRIPE ( 1572 1080 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1572 1080 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6972 1080 ) VIA45_1_2_58_58
      NEW M3 0 + SHAPE STRIPE ( 6972 1080 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6972 1080 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 12372 1080 ) VIA45_1_2_58_58
      NEW M3 0 + SHAPE STRIPE ( 12372 1080 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 12372 1080 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 17772 1080 ) VIA45_1_2_58_58
      NEW M3 0 + SHAPE STRIPE ( 17772 1080 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 17772 1080 ) VIA23_1_3_36_36
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1620 ) ( 18360 1620 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1620 ) ( 18360 1620 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 9720 1620 ) via1_2_17262_18_1_480_36_36
      NEW M4 0 + SHAPE STRIPE ( 1572 1620 ) VIA45_1_2_58_58
      NEW M3 0 + SHAPE STRIPE ( 1572 1620 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1572 1620 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6972 1620 ) VIA45_1_2_58_58
      NEW M3 0 + SHAPE STRIPE ( 6972 1620 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6972 1620 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 12372 1620 ) VIA45_1_2_58_58
      NEW M3 0 + SHAPE STRIPE ( 12372 1620 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 12372 1620 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 17772 1620 ) VIA45_1_2_58_58
      NEW M3 0 + SHAPE STRIPE ( 17772 1620 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 17772 1620 ) VIA23_1_3_36_36
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 2160 ) ( 18360 2160 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 2160 ) ( 18360 2160 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 9720 2160 ) via1_2_17262_18_1_480_36_36
      NEW M4 0 + SHAPE STRIPE ( 1572 2160 ) VIA45_1_2_58_58
      NEW M3 0 + SHAPE STRIPE ( 1572 2160 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1572 2160 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6972 2160 ) VIA45_1_2_58_58
      NEW M3 0 + SHAPE STRIPE ( 6972 2160 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6972 2160 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 12372 2160 ) VIA45_1_2_58_58
      NEW M3 0 + SHAPE STRIPE ( 12372 2160 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 12372 2160 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 17772 2160 ) VIA45_1_2_58_58
      NEW M3 0 + SHAPE STRIPE ( 17772 2160 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 17772 2160 ) VIA23_1_3_36_36
    ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 1380 1000 ) ( 1380 2240 )
      NEW M5 120 + SHAPE STRIPE ( 6780 1000 ) ( 6780 2240 )
      NEW M5 120 + SHAPE STRIPE ( 12180 1000 ) ( 12180 2240 )
      NEW M5 120 + SHAPE STRIPE ( 17580 1000 ) ( 17580 2240 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 18360 1350 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 18360 1350 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 9720 1350 ) via1_2_17262_18_1_480_36_36
      NEW M4 0 + SHAPE STRIPE ( 12180 1350 ) VIA45_1_2_58_58
      NEW M3 0 + SHAPE STRIPE ( 12180 1350 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 12180 1350 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 17580 1350 ) VIA45_1_2_58_58
      NEW M3 0 + SHAPE STRIPE ( 17580 1350 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 17580 1350 ) VIA23_1_3_36_36
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1890 ) ( 18360 1890 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1890 ) ( 18360 1890 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 9720 1890 ) via1_2_17262_18_1_480_36_36
      NEW M4 0 + SHAPE STRIPE ( 1380 1890 ) VIA45_1_2_58_58
      NEW M3 0 + SHAPE STRIPE ( 1380 1890 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1380 1890 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 6780 1890 ) VIA45_1_2_58_58
      NEW M3 0 + SHAPE STRIPE ( 6780 1890 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 6780 1890 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 12180 1890 ) VIA45_1_2_58_58
      NEW M3 0 + SHAPE STRIPE ( 12180 1890 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 12180 1890 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 17580 1890 ) VIA45_1_2_58_58
      NEW M3 0 + SHAPE STRIPE ( 17580 1890 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 17580 1890 ) VIA23_1_3_36_36
    ;
END SPECIALNETS
NETS 2 ;
    - clk ( PIN clk ) ( clkbuf_leaf_0_clk A ) + USE CLOCK ;
    - clknet_leaf_0_clk ( clkbuf_leaf_0_clk Y ) ( reg0 CLK ) + USE CLOCK ;
END NETS
END DESIGN
