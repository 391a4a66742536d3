VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN topsail_ulc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 560000 480000 ) ;
ROW row_0 unithd 5520 434520 N DO 1000 BY 1 STEP 460 0 ;
ROW row_1 unithd 5520 437240 FS DO 1000 BY 1 STEP 460 0 ;
ROW row_2 unithd 5520 439960 N DO 1000 BY 1 STEP 460 0 ;
ROW row_3 unithd 5520 442680 FS DO 1000 BY 1 STEP 460 0 ;
COMPONENTS 7 ;
- u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 40020 20000 ) N ;
- u_root sky130_fd_sc_hd__clkbuf_16 + PLACED ( 280140 434520 ) N ;
- u_flop0 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 260040 434520 ) N ;
- u_flop1 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 300100 434520 ) N ;
- u_proot sky130_fd_sc_hd__clkbuf_16 + PLACED ( 400020 439960 ) N ;
- u_pflop0 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 380040 439960 ) N ;
- u_pflop1 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 420100 439960 ) N ;
END COMPONENTS
PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + PLACED ( 280000 1000 ) N ;
- pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + PLACED ( 300000 1000 ) N ;
END PINS
NETS 4 ;
- clk ( PIN clk ) ( u_root A ) ;
- clock_root ( u_root X ) ( u_flop0 CLK ) ( u_sram clk0 ) ( u_sram clk1 ) ( u_flop1 CLK ) ;
- pclk ( PIN pclk ) ( u_proot A ) ;
- pclock_root ( u_proot X ) ( u_pflop0 CLK ) ( u_pflop1 CLK ) ;
END NETS
END DESIGN
