VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mmrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
PINS 7 ;
    - VGND + NET VGND + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER met5 ( -50000 -800 ) ( 50000 800 )
        + FIXED ( 50000 20000 ) N ;
    - VPWR + NET VPWR + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met5 ( -50000 -800 ) ( 50000 800 )
        + FIXED ( 50000 40000 ) N ;
    - apb_paddr[0] + NET apb_paddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 -1000 ) ( 150 1000 )
        + FIXED ( 30000 1000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 -1000 ) ( 150 1000 )
        + FIXED ( 50000 1000 ) N ;
    - fab_valid + NET fab_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + FIXED ( 99000 30000 ) N ;
    - rx0_sop + NET rx0_sop + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + FIXED ( 1000 45000 ) N ;
    - rx0_valid + NET rx0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + FIXED ( 1000 50000 ) N ;
END PINS
NETS 5 ;
    - apb_paddr[0] ( PIN apb_paddr[0] ) + USE SIGNAL ;
    - clk ( PIN clk ) ( in_valid CLK ) + USE CLOCK ;
    - fab_valid ( PIN fab_valid ) ( out_valid Q ) + USE SIGNAL ;
    - rx0_sop ( PIN rx0_sop ) ( in_sop D ) + USE SIGNAL ;
    - rx0_valid ( PIN rx0_valid ) ( in_valid D ) + USE SIGNAL ;
END NETS
END DESIGN
