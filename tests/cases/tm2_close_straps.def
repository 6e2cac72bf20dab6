# ---------------------------------------------------------------
# tm2_close_straps.def
# TopMetal2 straps with one wide-line spacing error
# ---------------------------------------------------------------
# Rows, top to bottom: a 6 um strap 5.0 um from a 4 um strap over 100 um
# (clean), two 4 um straps 4.5 um apart over 100 um (clean, neither is
# wide), then a 6 um strap 4.5 um from a 4 um strap over 100 um (the one
# error) beside the same pair over 40 um (clean, a short run).
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_close_straps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 300000 ) ;

SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 20000 230000 ) ( 120000 230000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 20000 150000 ) ( 120000 150000 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 20000 50000 ) ( 120000 50000 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 160000 50000 ) ( 200000 50000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 20000 240000 ) ( 120000 240000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 20000 158500 ) ( 120000 158500 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 20000 59500 ) ( 120000 59500 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 160000 59500 ) ( 200000 59500 ) ;
END SPECIALNETS

END DESIGN
