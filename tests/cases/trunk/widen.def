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
- logic sky130_fd_sc_hd__inv_1 + PLACED ( 30360 21760 ) N ;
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
    NEW met3 ( 34000 12240 ) ( 40000 * )
    NEW met3 TAPER ( 40000 12240 ) ( 44000 * )
    NEW met3 TAPER ( 44000 12240 ) ( * 12890 )
    NEW met3 TAPER ( 40000 12890 ) ( 44000 * )
    NEW met3 ( 44000 12240 ) ( 50310 * ) ;
- trunk_2 ( mid X ) ( leaf A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
  + ROUTED met3 ( 59000 12240 ) ( 70000 * )
    NEW met3 TAPER ( 70000 12240 ) ( 74000 * )
    NEW met3 ( 74000 12240 ) ( 90330 * ) ;
- leaf_clock ( leaf X ) ( flop CLK ) + USE CLOCK
  + ROUTED met1 ( 99000 12070 ) ( 106100 * ) ;
- d ( PIN d ) ( logic A ) + USE SIGNAL
  + ROUTED met2 ( 30590 29860 ) ( * 23000 ) ;
- far ( logic Y ) ( flop D ) + USE SIGNAL
  + ROUTED met2 ( 31500 22780 ) ( * 18000 )
    NEW met3 ( 31500 18000 ) ( 69000 * )
    NEW met3 ( 69000 12940 ) ( 75000 * )
    NEW met3 ( 69000 18000 ) ( * 12940 ) ;
END NETS
END DESIGN
