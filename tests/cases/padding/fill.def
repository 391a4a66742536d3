VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN topsail_ulc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
ROW row_0 unithd 5520 10880 N DO 100 BY 1 STEP 460 0 ;
ROW row_1 unithd 5520 13600 FS DO 100 BY 1 STEP 460 0 ;
COMPONENTS 4 ;
- u_adder sky130_fd_sc_hd__fa_1 + PLACED ( 20240 10880 ) N ;
- u_west sky130_fd_sc_hd__decap_3 + PLACED ( 18860 10880 ) N ;
- u_east sky130_fd_sc_hd__fill_1 + PLACED ( 27600 10880 ) N ;
- u_above sky130_fd_sc_hd__a2111o_1 + PLACED ( 20240 13600 ) FS ;
END COMPONENTS
END DESIGN
