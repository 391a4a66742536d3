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
- u_proot sky130_fd_sc_hd__clkbuf_16 + PLACED ( 400020 439960 ) N ;
- u_pflop0 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 380040 439960 ) N ;
- u_pflop1 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 420100 439960 ) N ;
- u_pdelay_0 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 420120 442680 ) FS ;
- u_pdelay_1 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 421960 442680 ) FS ;
- u_pdelay_2 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 423800 442680 ) FS ;
- u_pdelay_3 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 425640 442680 ) FS ;
- u_pdelay_4 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 427480 442680 ) FS ;
- u_pdelay_5 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 429320 442680 ) FS ;
- u_pdelay_6 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 431160 442680 ) FS ;
- u_pdelay_7 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 433000 442680 ) FS ;
- u_pdelay_8 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 434840 442680 ) FS ;
- u_pdelay_9 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 436680 442680 ) FS ;
- u_pdelay_10 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 438520 442680 ) FS ;
- u_pdelay_11 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 440360 442680 ) FS ;
- u_pdelay_12 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 442200 442680 ) FS ;
- u_pdelay_13 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 444040 442680 ) FS ;
- u_pdelay_14 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 445880 442680 ) FS ;
- u_pdelay_15 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 447720 442680 ) FS ;
- u_pdelay_16 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 449560 442680 ) FS ;
- u_pdelay_17 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 451400 442680 ) FS ;
- u_pdelay_18 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 453240 442680 ) FS ;
- u_pdelay_19 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 455080 442680 ) FS ;
- u_pdelay_20 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 456920 442680 ) FS ;
- u_pdelay_21 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 458760 442680 ) FS ;
- u_pdelay_22 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 460600 442680 ) FS ;
- u_pdelay_23 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 462440 442680 ) FS ;
END COMPONENTS
PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + PLACED ( 280000 1000 ) N ;
- pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + PLACED ( 300000 1000 ) N ;
END PINS
NETS 28 ;
- clk ( PIN clk ) ( u_root A ) ;
- clock_root ( u_root X ) ( u_flop0 CLK ) ( u_sram clk0 ) ( u_sram clk1 ) ( u_flop1 CLK ) ;
- pclk ( PIN pclk ) ( u_proot A ) ;
- pclock_root ( u_proot X ) ( u_pflop0 CLK ) ( u_pdelay_0 A ) ;
- pclock_delay_0 ( u_pdelay_0 X ) ( u_pdelay_1 A ) ;
- pclock_delay_1 ( u_pdelay_1 X ) ( u_pdelay_2 A ) ;
- pclock_delay_2 ( u_pdelay_2 X ) ( u_pdelay_3 A ) ;
- pclock_delay_3 ( u_pdelay_3 X ) ( u_pdelay_4 A ) ;
- pclock_delay_4 ( u_pdelay_4 X ) ( u_pdelay_5 A ) ;
- pclock_delay_5 ( u_pdelay_5 X ) ( u_pdelay_6 A ) ;
- pclock_delay_6 ( u_pdelay_6 X ) ( u_pdelay_7 A ) ;
- pclock_delay_7 ( u_pdelay_7 X ) ( u_pdelay_8 A ) ;
- pclock_delay_8 ( u_pdelay_8 X ) ( u_pdelay_9 A ) ;
- pclock_delay_9 ( u_pdelay_9 X ) ( u_pdelay_10 A ) ;
- pclock_delay_10 ( u_pdelay_10 X ) ( u_pdelay_11 A ) ;
- pclock_delay_11 ( u_pdelay_11 X ) ( u_pdelay_12 A ) ;
- pclock_delay_12 ( u_pdelay_12 X ) ( u_pdelay_13 A ) ;
- pclock_delay_13 ( u_pdelay_13 X ) ( u_pdelay_14 A ) ;
- pclock_delay_14 ( u_pdelay_14 X ) ( u_pdelay_15 A ) ;
- pclock_delay_15 ( u_pdelay_15 X ) ( u_pdelay_16 A ) ;
- pclock_delay_16 ( u_pdelay_16 X ) ( u_pdelay_17 A ) ;
- pclock_delay_17 ( u_pdelay_17 X ) ( u_pdelay_18 A ) ;
- pclock_delay_18 ( u_pdelay_18 X ) ( u_pdelay_19 A ) ;
- pclock_delay_19 ( u_pdelay_19 X ) ( u_pdelay_20 A ) ;
- pclock_delay_20 ( u_pdelay_20 X ) ( u_pdelay_21 A ) ;
- pclock_delay_21 ( u_pdelay_21 X ) ( u_pdelay_22 A ) ;
- pclock_delay_22 ( u_pdelay_22 X ) ( u_pdelay_23 A ) ;
- pclock_delay_23 ( u_pdelay_23 X ) ( u_pflop1 CLK ) ;
END NETS
END DESIGN
