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
COMPONENTS 15 ;
    - u_sync0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 20240 5440 ) N ;
    - u_sync1 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 40020 5440 ) N ;
    - u_mux sky130_fd_sc_hd__mux2_4 + PLACED ( 60260 5440 ) N ;
    - u_flop0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 100280 8160 ) FS ;
    - u_flop1 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 120520 8160 ) FS ;
    - u_flop2 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 140760 8160 ) FS ;
    - u_flop3 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 161000 8160 ) FS ;
    - u_reset_root sky130_fd_sc_hd__buf_16 + PLACED ( 80040 10880 ) N ;
    - u_reset_leaf sky130_fd_sc_hd__buf_8 + PLACED ( 140300 10880 ) N ;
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
NETS 16 ;
    - rst_n ( PIN rst_n ) ( u_sync0 RESET_B ) ( u_sync1 RESET_B ) ( u_mux A1 ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_sync0 CLK ) ( u_sync1 CLK ) ( u_flop0 CLK ) ( u_flop1 CLK ) ( u_flop2 CLK ) ( u_flop3 CLK ) + USE SIGNAL ;
    - sync_mid ( u_sync0 Q ) ( u_sync1 D ) + USE SIGNAL ;
    - sync_last ( u_sync1 Q ) ( u_mux A0 ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( u_mux S ) ( u_pclk_mux S ) ( u_flop2 SCE ) + USE SIGNAL ;
    - reset_n ( u_mux X ) ( u_reset_root A ) + USE SIGNAL ;
    - reset_root ( u_reset_root X ) ( u_reset_leaf A ) + USE SIGNAL ;
    - reset_leaf ( u_reset_leaf X ) ( u_flop0 RESET_B ) ( u_flop1 RESET_B ) ( u_flop2 RESET_B ) ( u_flop3 RESET_B ) + USE SIGNAL ;
    - presetn ( PIN presetn ) ( u_pclk_sync0 RESET_B ) ( u_pclk_sync1 RESET_B ) ( u_pclk_mux A1 ) + USE SIGNAL ;
    - pclk ( PIN pclk ) ( u_pclk_sync0 CLK ) ( u_pclk_sync1 CLK ) ( u_pclk_flop CLK ) + USE SIGNAL ;
    - pclk_mid ( u_pclk_sync0 Q ) ( u_pclk_sync1 D ) + USE SIGNAL ;
    - pclk_last ( u_pclk_sync1 Q ) ( u_pclk_mux A0 ) + USE SIGNAL ;
    - presetn_sync ( u_pclk_mux X ) ( u_pclk_leaf A ) + USE SIGNAL ;
    - pclk_leaf ( u_pclk_leaf X ) ( u_pclk_flop RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_scan_0 A ) + USE SIGNAL ;
    - scan_0 ( u_scan_0 X ) ( u_flop0 SCE ) ( u_flop1 SCE ) ( u_flop3 SCE ) ( u_pclk_flop SCE ) ( u_sync0 SCE ) ( u_sync1 SCE ) ( u_pclk_sync0 SCE ) ( u_pclk_sync1 SCE ) + USE SIGNAL ;
END NETS
END DESIGN
