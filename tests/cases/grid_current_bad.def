VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;

VIAS 1 ;
  - grid_case_topvia1 + RECT Metal5 ( -1100 -1100 ) ( 1100 1100 ) + RECT TopVia1 ( -840 -210 ) ( -420 210 )
    + RECT TopVia1 ( 420 -210 ) ( 840 210 ) + RECT TopMetal1 ( -2500 -1100 ) ( 2500 1100 ) ;
END VIAS

SPECIALNETS 1 ;
  - VDD + USE POWER
    + ROUTED Metal5 2200 + SHAPE STRIPE ( 0 50000 ) ( 100000 50000 )
    NEW TopMetal1 5000 + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 )
    NEW Metal5 0 + SHAPE STRIPE ( 50000 50000 ) grid_case_topvia1 ;
END SPECIALNETS

END DESIGN
