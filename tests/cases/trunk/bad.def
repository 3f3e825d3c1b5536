VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 30000 ) ;
NONDEFAULTRULES 1 ;
- clock_trunk
  + LAYER met3 WIDTH 600 SPACING 600
  + LAYER met4 WIDTH 600 SPACING 600 ;
END NONDEFAULTRULES
COMPONENTS 5 ;
- root sky130_fd_sc_hd__clkbuf_16 + PLACED ( 10120 10880 ) N ;
- mid sky130_fd_sc_hd__clkbuf_16 + PLACED ( 50140 10880 ) N ;
- leaf sky130_fd_sc_hd__clkbuf_16 + PLACED ( 90160 10880 ) N ;
- flop sky130_fd_sc_hd__dfxtp_1 + PLACED ( 105800 10880 ) N ;
- logic sky130_fd_sc_hd__inv_1 + PLACED ( 30360 16320 ) N ;
END COMPONENTS
PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met3 ( -300 -300 ) ( 300 300 )
    + PLACED ( 300 12240 ) N ;
- d + NET d + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER met2 ( -140 -140 ) ( 140 140 )
    + PLACED ( 30590 29860 ) N ;
END PINS
NETS 6 ;
- clk ( PIN clk ) ( root A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
  + ROUTED met3 ( 300 12240 ) ( 10290 * ) ;
- trunk_1 ( root X ) ( mid A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
  + ROUTED met3 ( 19000 12240 ) ( 30000 * )
    NEW met3 TAPER ( 30000 12240 ) ( 34000 * )
    NEW met3 ( 34000 12240 ) ( 50310 * ) ;
- trunk_2 ( mid X ) ( leaf A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
  + ROUTED met3 ( 59000 12240 ) ( 70000 * )
    NEW met2 ( 70000 12240 ) ( * 15640 )
    NEW met3 ( 70000 15640 ) ( 90330 * )
    NEW met3 ( 90330 15640 ) ( * 12240 ) ;
- leaf_clock ( leaf X ) ( flop CLK ) + USE CLOCK
  + ROUTED met1 ( 99000 12070 ) ( 106100 * ) ;
- d ( PIN d ) ( logic A ) + USE SIGNAL
  + ROUTED met2 ( 30590 29860 ) ( * 17000 )
    NEW met3 ( 28000 13600 ) ( 33000 * ) ;
- far ( logic Y ) ( flop D ) + USE SIGNAL
  + ROUTED met1 ( 31500 17340 ) ( 106500 * ) ;
END NETS
END DESIGN
