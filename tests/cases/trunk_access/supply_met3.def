VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN topsail_ulc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 13600 ) ;
ROW ROW_0 unithd 0 2720 N DO 130 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 0 5440 FS DO 130 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 0 8160 N DO 130 BY 1 STEP 460 0 ;
TRACKS X 230 DO 130 STEP 460 LAYER li1 ;
TRACKS Y 170 DO 40 STEP 340 LAYER li1 ;
TRACKS X 170 DO 176 STEP 340 LAYER met1 ;
TRACKS Y 170 DO 40 STEP 340 LAYER met1 ;
TRACKS X 230 DO 130 STEP 460 LAYER met2 ;
TRACKS Y 230 DO 29 STEP 460 LAYER met2 ;
TRACKS X 340 DO 88 STEP 680 LAYER met3 ;
TRACKS Y 340 DO 20 STEP 680 LAYER met3 ;
TRACKS X 460 DO 65 STEP 920 LAYER met4 ;
TRACKS Y 460 DO 14 STEP 920 LAYER met4 ;
COMPONENTS 6 ;
- root sky130_fd_sc_hd__clkbuf_16 + PLACED ( 4600 2720 ) N ;
- hub sky130_fd_sc_hd__clkbuf_16 + PLACED ( 25760 2720 ) N ;
- balance sky130_fd_sc_hd__clkbuf_4 + PLACED ( 40020 2720 ) N ;
- gate sky130_fd_sc_hd__sdlclkp_1 + PLACED ( 42780 2720 ) N ;
- leaf sky130_fd_sc_hd__clkbuf_8 + PLACED ( 13800 5440 ) FS ;
- tap sky130_fd_sc_hd__clkbuf_4 + PLACED ( 30360 8160 ) N ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER met4 ( -150 0 ) ( 150 1000 ) + PLACED ( 2300 0 ) N ;
END PINS
SPECIALNETS 2 ;
- VDD ( * VPWR ) + USE POWER
  + ROUTED met1 480 + SHAPE FOLLOWPIN ( 0 5440 ) ( 60000 5440 )
    NEW met1 480 + SHAPE FOLLOWPIN ( 0 10880 ) ( 60000 10880 )
    NEW met3 300 + SHAPE STRIPE ( 25000 3740 ) ( 27000 3740 ) ;
- VSS ( * VGND ) + USE GROUND
  + ROUTED met1 480 + SHAPE FOLLOWPIN ( 0 2720 ) ( 60000 2720 )
    NEW met1 480 + SHAPE FOLLOWPIN ( 0 8160 ) ( 60000 8160 ) ;
END SPECIALNETS
NETS 7 ;
- clk ( PIN clk ) ( root A ) + USE CLOCK ;
- clock_root ( root X ) ( hub A ) ( leaf A ) + USE CLOCK ;
- clock_hub ( hub X ) ( balance A ) ( tap A ) + USE CLOCK ;
- clock_balance ( balance X ) ( gate CLK ) + USE CLOCK ;
- gated ( gate GCLK ) + USE CLOCK ;
- leaf_out ( leaf X ) ;
- tap_out ( tap X ) ;
END NETS
END DESIGN
