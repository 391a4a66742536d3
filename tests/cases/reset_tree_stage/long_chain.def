VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN topsail_ulc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 30000 ) ;
ROW row_0 unithd 5520 5440 N DO 600 BY 1 STEP 460 0 ;
ROW row_1 unithd 5520 8160 FS DO 600 BY 1 STEP 460 0 ;
ROW row_2 unithd 5520 10880 N DO 600 BY 1 STEP 460 0 ;
ROW row_3 unithd 5520 13600 FS DO 600 BY 1 STEP 460 0 ;
COMPONENTS 44 ;
    - u_sync0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 20240 5440 ) N ;
    - u_sync1 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 40020 5440 ) N ;
    - u_mux sky130_fd_sc_hd__mux2_4 + PLACED ( 60260 5440 ) N ;
    - u_flop0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 100280 8160 ) FS ;
    - u_flop1 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 120520 8160 ) FS ;
    - u_flop2 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 140760 8160 ) FS ;
    - u_flop3 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 161000 8160 ) FS ;
    - u_chain_0 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 80040 10880 ) N ;
    - u_chain_1 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 81880 10880 ) N ;
    - u_chain_2 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 83720 10880 ) N ;
    - u_chain_3 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 85560 10880 ) N ;
    - u_chain_4 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 87400 10880 ) N ;
    - u_chain_5 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 89240 10880 ) N ;
    - u_chain_6 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 91080 10880 ) N ;
    - u_chain_7 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 92920 10880 ) N ;
    - u_chain_8 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 94760 10880 ) N ;
    - u_chain_9 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 96600 10880 ) N ;
    - u_chain_10 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 98440 10880 ) N ;
    - u_chain_11 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 100280 10880 ) N ;
    - u_chain_12 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 102120 10880 ) N ;
    - u_chain_13 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 103960 10880 ) N ;
    - u_chain_14 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 105800 10880 ) N ;
    - u_chain_15 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 107640 10880 ) N ;
    - u_chain_16 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 109480 10880 ) N ;
    - u_chain_17 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 111320 10880 ) N ;
    - u_chain_18 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 113160 10880 ) N ;
    - u_chain_19 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 115000 10880 ) N ;
    - u_chain_20 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 116840 10880 ) N ;
    - u_chain_21 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 118680 10880 ) N ;
    - u_chain_22 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 120520 10880 ) N ;
    - u_chain_23 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 122360 10880 ) N ;
    - u_chain_24 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 124200 10880 ) N ;
    - u_chain_25 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 126040 10880 ) N ;
    - u_chain_26 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 127880 10880 ) N ;
    - u_chain_27 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 129720 10880 ) N ;
    - u_chain_28 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 131560 10880 ) N ;
    - u_chain_29 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 133400 10880 ) N ;
    - u_chain_30 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 135240 10880 ) N ;
    - u_pclk_sync0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 20240 13600 ) FS ;
    - u_pclk_sync1 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 40020 13600 ) FS ;
    - u_pclk_mux sky130_fd_sc_hd__mux2_4 + PLACED ( 60260 13600 ) FS ;
    - u_pclk_leaf sky130_fd_sc_hd__buf_8 + PLACED ( 80040 13600 ) FS ;
    - u_pclk_flop sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 100280 13600 ) FS ;
    - u_scan_0 sky130_fd_sc_hd__buf_8 + PLACED ( 200000 5440 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -340 ) ( 140 340 )
        + PLACED ( 30000 340 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -340 ) ( 140 340 )
        + PLACED ( 40000 340 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -340 ) ( 140 340 )
        + PLACED ( 50000 340 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -340 ) ( 140 340 )
        + PLACED ( 60000 340 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -340 ) ( 140 340 )
        + PLACED ( 70000 340 ) N ;
    - presetn + NET presetn + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -340 ) ( 140 340 )
        + PLACED ( 80000 340 ) N ;
END PINS
NETS 45 ;
    - rst_n ( PIN rst_n ) ( u_sync0 RESET_B ) ( u_sync1 RESET_B ) ( u_mux A1 ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_sync0 CLK ) ( u_sync1 CLK ) ( u_flop0 CLK ) ( u_flop1 CLK ) ( u_flop2 CLK ) ( u_flop3 CLK ) + USE SIGNAL ;
    - sync_mid ( u_sync0 Q ) ( u_sync1 D ) + USE SIGNAL ;
    - sync_last ( u_sync1 Q ) ( u_mux A0 ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( u_mux S ) ( u_pclk_mux S ) + USE SIGNAL ;
    - reset_n ( u_mux X ) ( u_chain_0 A ) + USE SIGNAL ;
    - chain_0 ( u_chain_0 X ) ( u_chain_1 A ) + USE SIGNAL ;
    - chain_1 ( u_chain_1 X ) ( u_chain_2 A ) + USE SIGNAL ;
    - chain_2 ( u_chain_2 X ) ( u_chain_3 A ) + USE SIGNAL ;
    - chain_3 ( u_chain_3 X ) ( u_chain_4 A ) + USE SIGNAL ;
    - chain_4 ( u_chain_4 X ) ( u_chain_5 A ) + USE SIGNAL ;
    - chain_5 ( u_chain_5 X ) ( u_chain_6 A ) + USE SIGNAL ;
    - chain_6 ( u_chain_6 X ) ( u_chain_7 A ) + USE SIGNAL ;
    - chain_7 ( u_chain_7 X ) ( u_chain_8 A ) + USE SIGNAL ;
    - chain_8 ( u_chain_8 X ) ( u_chain_9 A ) + USE SIGNAL ;
    - chain_9 ( u_chain_9 X ) ( u_chain_10 A ) + USE SIGNAL ;
    - chain_10 ( u_chain_10 X ) ( u_chain_11 A ) + USE SIGNAL ;
    - chain_11 ( u_chain_11 X ) ( u_chain_12 A ) + USE SIGNAL ;
    - chain_12 ( u_chain_12 X ) ( u_chain_13 A ) + USE SIGNAL ;
    - chain_13 ( u_chain_13 X ) ( u_chain_14 A ) + USE SIGNAL ;
    - chain_14 ( u_chain_14 X ) ( u_chain_15 A ) + USE SIGNAL ;
    - chain_15 ( u_chain_15 X ) ( u_chain_16 A ) + USE SIGNAL ;
    - chain_16 ( u_chain_16 X ) ( u_chain_17 A ) + USE SIGNAL ;
    - chain_17 ( u_chain_17 X ) ( u_chain_18 A ) + USE SIGNAL ;
    - chain_18 ( u_chain_18 X ) ( u_chain_19 A ) + USE SIGNAL ;
    - chain_19 ( u_chain_19 X ) ( u_chain_20 A ) + USE SIGNAL ;
    - chain_20 ( u_chain_20 X ) ( u_chain_21 A ) + USE SIGNAL ;
    - chain_21 ( u_chain_21 X ) ( u_chain_22 A ) + USE SIGNAL ;
    - chain_22 ( u_chain_22 X ) ( u_chain_23 A ) + USE SIGNAL ;
    - chain_23 ( u_chain_23 X ) ( u_chain_24 A ) + USE SIGNAL ;
    - chain_24 ( u_chain_24 X ) ( u_chain_25 A ) + USE SIGNAL ;
    - chain_25 ( u_chain_25 X ) ( u_chain_26 A ) + USE SIGNAL ;
    - chain_26 ( u_chain_26 X ) ( u_chain_27 A ) + USE SIGNAL ;
    - chain_27 ( u_chain_27 X ) ( u_chain_28 A ) + USE SIGNAL ;
    - chain_28 ( u_chain_28 X ) ( u_chain_29 A ) + USE SIGNAL ;
    - chain_29 ( u_chain_29 X ) ( u_chain_30 A ) + USE SIGNAL ;
    - chain_30 ( u_chain_30 X ) ( u_flop0 RESET_B ) ( u_flop1 RESET_B ) ( u_flop2 RESET_B ) ( u_flop3 RESET_B ) + USE SIGNAL ;
    - presetn ( PIN presetn ) ( u_pclk_sync0 RESET_B ) ( u_pclk_sync1 RESET_B ) ( u_pclk_mux A1 ) + USE SIGNAL ;
    - pclk ( PIN pclk ) ( u_pclk_sync0 CLK ) ( u_pclk_sync1 CLK ) ( u_pclk_flop CLK ) + USE SIGNAL ;
    - pclk_mid ( u_pclk_sync0 Q ) ( u_pclk_sync1 D ) + USE SIGNAL ;
    - pclk_last ( u_pclk_sync1 Q ) ( u_pclk_mux A0 ) + USE SIGNAL ;
    - presetn_sync ( u_pclk_mux X ) ( u_pclk_leaf A ) + USE SIGNAL ;
    - pclk_leaf ( u_pclk_leaf X ) ( u_pclk_flop RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_scan_0 A ) + USE SIGNAL ;
    - scan_0 ( u_scan_0 X ) ( u_flop0 SCE ) ( u_flop1 SCE ) ( u_flop2 SCE ) ( u_flop3 SCE ) ( u_pclk_flop SCE ) ( u_sync0 SCE ) ( u_sync1 SCE ) ( u_pclk_sync0 SCE ) ( u_pclk_sync1 SCE ) + USE SIGNAL ;
END NETS
END DESIGN
