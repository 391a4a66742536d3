VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN topsail_ulc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 60000 ) ;
ROW row_0 unithd 5520 10880 N DO 400 BY 1 STEP 460 0 ;
COMPONENTS 2 ;
- u_flop0 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 100280 10880 ) N ;
- u_flop1 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 120060 10880 ) N ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER met2 ( -140 -1000 ) ( 140 1000 ) + PLACED ( 100050 1000 ) N ;
END PINS
NETS 1 ;
- clk ( PIN clk ) ( u_flop0 CLK ) ( u_flop1 CLK ) ;
END NETS
END DESIGN
