VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN topsail_ulc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 520000 440000 ) ;
TRACKS Y 340 DO 647 STEP 680 LAYER met3 ;
TRACKS X 460 DO 565 STEP 920 LAYER met4 ;
COMPONENTS 1 ;
- u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 20000 20000 ) N + HALO 4000 1000 4000 1000 ;
END COMPONENTS
PINS 9 ;
- p_clk0 + NET n_clk0 + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER met2 ( -140 0 ) ( 140 1000 ) + PLACED ( 49450 0 ) N ;
- p_din0_9 + NET n_din0_9 + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER met2 ( -140 0 ) ( 140 1000 ) + PLACED ( 179170 0 ) N ;
- p_dout0_3 + NET n_dout0_3 + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER met2 ( -140 0 ) ( 140 1000 ) + PLACED ( 180090 0 ) N ;
- p_addr1_5 + NET n_addr1_5 + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER met2 ( -140 0 ) ( 140 1000 ) + PLACED ( 433550 0 ) N ;
- p_addr1_6 + NET n_addr1_6 + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER met2 ( -140 0 ) ( 140 1000 ) + PLACED ( 434470 0 ) N ;
- p_addr1_7 + NET n_addr1_7 + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER met2 ( -140 0 ) ( 140 1000 ) + PLACED ( 434930 0 ) N ;
- p_addr1_4 + NET n_addr1_4 + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER met2 ( -140 0 ) ( 140 1000 ) + PLACED ( 435850 0 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT + LAYER met5 ( 0 -800 ) ( 1600 800 ) + PLACED ( 0 4800 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + PORT + LAYER met5 ( 0 -800 ) ( 1600 800 ) + PLACED ( 0 8800 ) N ;
END PINS
BLOCKAGES 4 ;
- LAYER met4 RECT ( 179410 0 ) ( 180310 440000 ) ;
- LAYER met4 RECT ( 427810 0 ) ( 428710 440000 ) ;
- LAYER met4 RECT ( 432410 0 ) ( 433310 440000 ) ;
- LAYER met4 RECT ( 437010 0 ) ( 437910 440000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
- VDD + USE POWER
  + ROUTED met5 1600 + SHAPE STRIPE ( 0 4800 ) ( 520000 4800 )
    NEW met4 1600 + SHAPE STRIPE ( 435160 2000 ) ( 435160 18880 )
    NEW met4 0 + SHAPE STRIPE ( 435160 4800 ) M4M5_PR
    NEW met4 0 + SHAPE STRIPE ( 435160 18400 ) M3M4_PR ;
- VSS + USE GROUND
  + ROUTED met5 1600 + SHAPE STRIPE ( 0 8800 ) ( 520000 8800 )
    NEW met4 1600 + SHAPE STRIPE ( 430560 2000 ) ( 430560 18880 )
    NEW met4 0 + SHAPE STRIPE ( 430560 8800 ) M4M5_PR ;
END SPECIALNETS
NETS 7 ;
- n_clk0 ( PIN p_clk0 ) ( u_sram clk0 ) ;
- n_din0_9 ( PIN p_din0_9 ) ( u_sram din0[9] ) ;
- n_dout0_3 ( PIN p_dout0_3 ) ( u_sram dout0[3] ) ;
- n_addr1_5 ( PIN p_addr1_5 ) ( u_sram addr1[5] ) ;
- n_addr1_6 ( PIN p_addr1_6 ) ( u_sram addr1[6] ) ;
- n_addr1_7 ( PIN p_addr1_7 ) ( u_sram addr1[7] ) ;
- n_addr1_4 ( PIN p_addr1_4 ) ( u_sram addr1[4] ) ;
END NETS
END DESIGN
