VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN topsail_ulc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 60000 ) ;
ROW row_0 unithd 5520 10880 N DO 400 BY 1 STEP 460 0 ;
ROW row_1 unithd 5520 32640 N DO 400 BY 1 STEP 460 0 ;
COMPONENTS 5 ;
- u_flop0 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 100280 10880 ) N ;
- u_flop1 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 120060 10880 ) N ;
- u_proot sky130_fd_sc_hd__clkbuf_16 + PLACED ( 20240 32640 ) N ;
- u_ptap sky130_fd_sc_hd__clkbuf_4 + PLACED ( 60260 32640 ) N ;
- u_pflop sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 100280 32640 ) N ;
END COMPONENTS
PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + PLACED ( 100050 1000 ) N ;
- pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER met4 ( -150 -1000 ) ( 150 1000 ) + PLACED ( 160050 1000 ) N ;
END PINS
NETS 4 ;
- clk ( PIN clk ) ( u_flop0 CLK ) ( u_flop1 CLK ) ;
- pclk ( PIN pclk ) ( u_proot A )
  + ROUTED met4 ( 160050 1000 ) ( 160050 20000 ) M3M4_PR
  NEW met3 ( 160050 20000 ) ( 20480 20000 ) M3M4_PR
  NEW met4 ( 20480 20000 ) ( 20480 33680 ) M3M4_PR
  NEW met2 ( 20480 33680 ) M2M3_PR
  NEW met1 ( 20480 33680 ) M1M2_PR
  NEW li1 ( 20480 33680 ) L1M1_PR ;
- pclock_trunk ( u_proot X ) ( u_ptap A )
  + ROUTED li1 ( 28600 33840 ) L1M1_PR
  NEW met1 ( 28600 33840 ) M1M2_PR
  NEW met2 ( 28600 33840 ) M2M3_PR
  NEW met3 ( 28600 33840 ) ( 60860 33840 ) ( 60860 33680 ) M2M3_PR
  NEW met1 ( 60860 33680 ) M1M2_PR
  NEW li1 ( 60860 33680 ) L1M1_PR ;
- pclock_leaf ( u_ptap X ) ( u_pflop CLK )
  + ROUTED met1 ( 62330 33840 ) ( 100600 33840 ) ;
END NETS
END DESIGN
