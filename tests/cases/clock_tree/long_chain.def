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
COMPONENTS 31 ;
- u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 40020 20000 ) N ;
- u_root sky130_fd_sc_hd__clkbuf_16 + PLACED ( 280140 434520 ) N ;
- u_flop0 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 260040 434520 ) N ;
- u_flop1 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 300100 434520 ) N ;
- u_delay_0 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 320120 437240 ) FS ;
- u_delay_1 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 321960 437240 ) FS ;
- u_delay_2 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 323800 437240 ) FS ;
- u_delay_3 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 325640 437240 ) FS ;
- u_delay_4 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 327480 437240 ) FS ;
- u_delay_5 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 329320 437240 ) FS ;
- u_delay_6 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 331160 437240 ) FS ;
- u_delay_7 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 333000 437240 ) FS ;
- u_delay_8 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 334840 437240 ) FS ;
- u_delay_9 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 336680 437240 ) FS ;
- u_delay_10 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 338520 437240 ) FS ;
- u_delay_11 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 340360 437240 ) FS ;
- u_delay_12 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 342200 437240 ) FS ;
- u_delay_13 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 344040 437240 ) FS ;
- u_delay_14 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 345880 437240 ) FS ;
- u_delay_15 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 347720 437240 ) FS ;
- u_delay_16 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 349560 437240 ) FS ;
- u_delay_17 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 351400 437240 ) FS ;
- u_delay_18 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 353240 437240 ) FS ;
- u_delay_19 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 355080 437240 ) FS ;
- u_delay_20 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 356920 437240 ) FS ;
- u_delay_21 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 358760 437240 ) FS ;
- u_delay_22 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 360600 437240 ) FS ;
- u_delay_23 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 362440 437240 ) FS ;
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
NETS 28 ;
- clk ( PIN clk ) ( u_root A ) ;
- clock_root ( u_root X ) ( u_flop0 CLK ) ( u_sram clk0 ) ( u_sram clk1 ) ( u_delay_0 A ) ;
- clock_delay_0 ( u_delay_0 X ) ( u_delay_1 A ) ;
- clock_delay_1 ( u_delay_1 X ) ( u_delay_2 A ) ;
- clock_delay_2 ( u_delay_2 X ) ( u_delay_3 A ) ;
- clock_delay_3 ( u_delay_3 X ) ( u_delay_4 A ) ;
- clock_delay_4 ( u_delay_4 X ) ( u_delay_5 A ) ;
- clock_delay_5 ( u_delay_5 X ) ( u_delay_6 A ) ;
- clock_delay_6 ( u_delay_6 X ) ( u_delay_7 A ) ;
- clock_delay_7 ( u_delay_7 X ) ( u_delay_8 A ) ;
- clock_delay_8 ( u_delay_8 X ) ( u_delay_9 A ) ;
- clock_delay_9 ( u_delay_9 X ) ( u_delay_10 A ) ;
- clock_delay_10 ( u_delay_10 X ) ( u_delay_11 A ) ;
- clock_delay_11 ( u_delay_11 X ) ( u_delay_12 A ) ;
- clock_delay_12 ( u_delay_12 X ) ( u_delay_13 A ) ;
- clock_delay_13 ( u_delay_13 X ) ( u_delay_14 A ) ;
- clock_delay_14 ( u_delay_14 X ) ( u_delay_15 A ) ;
- clock_delay_15 ( u_delay_15 X ) ( u_delay_16 A ) ;
- clock_delay_16 ( u_delay_16 X ) ( u_delay_17 A ) ;
- clock_delay_17 ( u_delay_17 X ) ( u_delay_18 A ) ;
- clock_delay_18 ( u_delay_18 X ) ( u_delay_19 A ) ;
- clock_delay_19 ( u_delay_19 X ) ( u_delay_20 A ) ;
- clock_delay_20 ( u_delay_20 X ) ( u_delay_21 A ) ;
- clock_delay_21 ( u_delay_21 X ) ( u_delay_22 A ) ;
- clock_delay_22 ( u_delay_22 X ) ( u_delay_23 A ) ;
- clock_delay_23 ( u_delay_23 X ) ( u_flop1 CLK ) ;
- pclk ( PIN pclk ) ( u_proot A ) ;
- pclock_root ( u_proot X ) ( u_pflop0 CLK ) ( u_pflop1 CLK ) ;
END NETS
END DESIGN
