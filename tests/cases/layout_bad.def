VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mmrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1040480 1040640 ) ;
ROW ROW_0 unithd 20240 21760 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 20240 1016160 FS DO 2174 BY 1 STEP 460 0 ;
COMPONENTS 2 ;
    - u_buffer_ram.u_a0 sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 100000 100000 ) FS ;
    - u_flop sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 99000 99000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 -1000 ) ( 150 1000 )
        + PLACED ( 520230 1000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met5 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1000 500000 ) N ;
    - rx0_valid + NET rx0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + PLACED ( 1039480 500000 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( u_flop CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop SCD ) + USE SIGNAL ;
    - rx0_valid ( PIN rx0_valid ) ( u_flop D ) + USE SIGNAL
      + ROUTED met5 ( 1039480 500000 ) ( 500000 * ) ;
END NETS
END DESIGN
