VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN topsail_ulc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 560000 480000 ) ;
ROW row_0 unithd 5520 434520 N DO 100 BY 1 STEP 460 0 ;
ROW row_1 unithd 5520 437240 FS DO 100 BY 1 STEP 460 0 ;
TRACKS X 460 DO 608 STEP 920 LAYER met4 ;
TRACKS Y 460 DO 521 STEP 920 LAYER met4 ;
COMPONENTS 3 ;
- u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 40020 30000 ) N ;
- u_flop sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 20240 434520 ) N ;
- u_buffer sky130_fd_sc_hd__clkbuf_16 + PLACED ( 40020 437240 ) FS ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER met2 ( -140 -2000 ) ( 140 2000 ) + PLACED ( 300000 2000 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD + USE POWER
  + ROUTED met4 1600 + SHAPE STRIPE ( 11960 20000 ) ( 11960 460000 ) ;
END SPECIALNETS
NETS 3 ;
- clk ( PIN clk ) ( u_buffer A ) ;
- clock_leaf ( u_buffer X ) ( u_sram clk1 ) ( u_flop CLK ) ;
- data ( u_flop Q ) ( u_sram din0[0] )
  + ROUTED met4 ( 19780 60000 ) ( 19780 90000 )
  NEW met4 ( 74060 100000 ) ( 74060 120000 ) ;
END NETS
END DESIGN
