VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN density_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;

VIAS 1 ;
  - topvia1_2x2
    + RECT Metal5 ( -1000 -1000 ) ( 1000 1000 )
    + RECT TopVia1 ( -630 -630 ) ( -210 -210 )
    + RECT TopVia1 ( 210 -630 ) ( 630 -210 )
    + RECT TopVia1 ( -630 210 ) ( -210 630 )
    + RECT TopVia1 ( 210 210 ) ( 630 630 )
    + RECT TopMetal1 ( -1000 -1000 ) ( 1000 1000 ) ;
END VIAS

SPECIALNETS 1 ;
  - VDD
    + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 10000 ) ( 100000 10000 )
    NEW Metal5 2000 + SHAPE STRIPE ( 0 50000 ) ( 100000 50000 )
    NEW TopMetal1 10000 + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 )
    NEW Metal5 0 + SHAPE STRIPE ( 50000 50000 ) topvia1_2x2
    + USE POWER ;
END SPECIALNETS

END DESIGN
