VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;

ROW ROW_0 CoreSite 0 7560 N DO 83 BY 1 STEP 480 0 ;

VIAS 6 ;
- stack_via1
  + RECT Metal1 ( -250 -220 ) ( 250 220 )
  + RECT Via1 ( -95 -95 ) ( 95 95 )
  + RECT Metal2 ( -250 -250 ) ( 250 250 ) ;
- stack_via2
  + RECT Metal2 ( -250 -250 ) ( 250 250 )
  + RECT Via2 ( -95 -95 ) ( 95 95 )
  + RECT Metal3 ( -250 -250 ) ( 250 250 ) ;
- stack_via3
  + RECT Metal3 ( -250 -250 ) ( 250 250 )
  + RECT Via3 ( -95 -95 ) ( 95 95 )
  + RECT Metal4 ( -250 -250 ) ( 250 250 ) ;
- stack_via4
  + RECT Metal4 ( -250 -250 ) ( 250 250 )
  + RECT Via4 ( -95 -95 ) ( 95 95 )
  + RECT Metal5 ( -250 -250 ) ( 250 250 ) ;
- top_via_2x2
  + RECT Metal5 ( -1000 -1000 ) ( 1000 1000 )
  + RECT TopVia1 ( -630 -630 ) ( -210 -210 )
  + RECT TopVia1 ( 210 -630 ) ( 630 -210 )
  + RECT TopVia1 ( -630 210 ) ( -210 630 )
  + RECT TopVia1 ( 210 210 ) ( 630 630 )
  + RECT TopMetal1 ( -1000 -1000 ) ( 1000 1000 ) ;
- top_via_1x1
  + RECT Metal5 ( -310 -310 ) ( 310 310 )
  + RECT TopVia1 ( -210 -210 ) ( 210 210 )
  + RECT TopMetal1 ( -1000 -310 ) ( 1000 310 ) ;
END VIAS

COMPONENTS 2 ;
- u_left sg13g2_inv_1 + PLACED ( 10080 7560 ) N ;
- u_right sg13g2_inv_1 + PLACED ( 25920 7560 ) N ;
END COMPONENTS

PINS 2 ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT
    + LAYER TopMetal1 ( -1000 -1000 ) ( 1000 1000 )
    + FIXED ( 20000 29000 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + PORT
    + LAYER TopMetal1 ( -1000 -1000 ) ( 1000 1000 )
    + FIXED ( 30000 29000 ) N ;
END PINS

SPECIALNETS 2 ;
- VDD ( PIN VDD ) ( * VDD ) + USE POWER
  + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 11340 ) ( 40000 * )
    NEW Metal5 2000 + SHAPE STRIPE ( 0 11340 ) ( 40000 * )
    NEW Metal5 500 + SHAPE STRIPE ( 10000 20000 ) ( 30000 * )
    NEW TopMetal1 2000 + SHAPE STRIPE ( 20000 0 ) ( * 30000 )
    NEW Metal1 0 + SHAPE STRIPE ( 5000 11340 ) stack_via1
    NEW Metal2 0 + SHAPE STRIPE ( 5000 11340 ) stack_via2
    NEW Metal3 0 + SHAPE STRIPE ( 5000 11340 ) stack_via3
    NEW Metal4 0 + SHAPE STRIPE ( 5000 11340 ) stack_via4
    NEW Metal1 0 + SHAPE STRIPE ( 35000 11340 ) stack_via1
    NEW Metal2 0 + SHAPE STRIPE ( 35000 11340 ) stack_via2
    NEW Metal3 0 + SHAPE STRIPE ( 35000 11340 ) stack_via3
    NEW Metal4 0 + SHAPE STRIPE ( 35000 11340 ) stack_via4
    NEW Metal5 0 + SHAPE STRIPE ( 20000 11340 ) top_via_2x2
    NEW Metal5 0 + SHAPE STRIPE ( 20000 20000 ) top_via_1x1 ;
- VSS ( PIN VSS ) ( * VSS ) + USE GROUND
  + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 7560 ) ( 40000 * )
    NEW Metal5 2000 + SHAPE STRIPE ( 0 7560 ) ( 40000 * )
    NEW TopMetal1 2000 + SHAPE STRIPE ( 30000 0 ) ( * 30000 )
    NEW Metal1 0 + SHAPE STRIPE ( 5000 7560 ) stack_via1
    NEW Metal2 0 + SHAPE STRIPE ( 5000 7560 ) stack_via2
    NEW Metal3 0 + SHAPE STRIPE ( 5000 7560 ) stack_via3
    NEW Metal4 0 + SHAPE STRIPE ( 5000 7560 ) stack_via4
    NEW Metal5 0 + SHAPE STRIPE ( 30000 7560 ) top_via_2x2 ;
END SPECIALNETS

END DESIGN
