# Hand-made VDD grid for the current density check: straps on Metal5, TopMetal1
# and TopMetal2, a 2-cut TopVia1 array and a 4-cut TopVia2 array
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN current_density_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;

VIAS 2 ;
- m5_tm1
  + RECT Metal5 ( -2000 -1000 ) ( 2000 1000 )
  + RECT TopVia1 ( -1200 -210 ) ( -780 210 )
  + RECT TopVia1 ( 780 -210 ) ( 1200 210 )
  + RECT TopMetal1 ( -2000 -1000 ) ( 2000 1000 ) ;
- tm1_tm2
  + RECT TopMetal1 ( -5000 -5000 ) ( 5000 5000 )
  + RECT TopVia2 ( -3000 -3000 ) ( -2100 -2100 )
  + RECT TopVia2 ( 2100 -3000 ) ( 3000 -2100 )
  + RECT TopVia2 ( -3000 2100 ) ( -2100 3000 )
  + RECT TopVia2 ( 2100 2100 ) ( 3000 3000 )
  + RECT TopMetal2 ( -5000 -5000 ) ( 5000 5000 ) ;
END VIAS

SPECIALNETS 1 ;
- VDD ( * VDD )
  + ROUTED TopMetal1 10000 + SHAPE STRIPE ( 100000 5000 ) ( 100000 195000 )
    NEW TopMetal2 10000 + SHAPE STRIPE ( 5000 100000 ) ( 195000 100000 )
    NEW Metal5 2000 + SHAPE STRIPE ( 1000 50000 ) ( 199000 50000 )
    NEW Metal5 0 + SHAPE STRIPE ( 100000 50000 ) m5_tm1
    NEW TopMetal1 0 + SHAPE STRIPE ( 100000 100000 ) tm1_tm2
  + USE POWER ;
END SPECIALNETS

END DESIGN
