# Hand-made VDD grid for the grid report: a ring, one TopMetal2 strap across
# the core and into a supply pad on the west and east sides, and a 4-cut
# TopVia2 joint on the west side of the ring
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_report_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;

ROW core_row_0 CoreSite 300000 300000 N DO 833 BY 1 STEP 480 0 ;
ROW core_row_1 CoreSite 300000 696220 N DO 833 BY 1 STEP 480 0 ;

VIAS 1 ;
- tm1_tm2
  + RECT TopMetal1 ( -5000 -5000 ) ( 5000 5000 )
  + RECT TopVia2 ( -3000 -3000 ) ( -2100 -2100 )
  + RECT TopVia2 ( 2100 -3000 ) ( 3000 -2100 )
  + RECT TopVia2 ( -3000 2100 ) ( -2100 3000 )
  + RECT TopVia2 ( 2100 2100 ) ( 3000 3000 )
  + RECT TopMetal2 ( -5000 -5000 ) ( 5000 5000 ) ;
END VIAS

COMPONENTS 2 ;
- pad_vdd_west sg13g2_IOPadVdd + FIXED ( 20000 460000 ) FW ;
- pad_vdd_east sg13g2_IOPadVdd + FIXED ( 800000 460000 ) W ;
END COMPONENTS

SPECIALNETS 1 ;
- VDD ( pad_vdd_west vdd ) ( pad_vdd_east vdd )
  + ROUTED TopMetal1 10000 + SHAPE RING ( 275000 275000 ) ( 275000 725000 )
    NEW TopMetal1 10000 + SHAPE RING ( 725000 275000 ) ( 725000 725000 )
    NEW TopMetal2 10000 + SHAPE RING ( 275000 275000 ) ( 725000 275000 )
    NEW TopMetal2 10000 + SHAPE RING ( 275000 725000 ) ( 725000 725000 )
    NEW TopMetal2 10000 + SHAPE STRIPE ( 150000 500000 ) ( 850000 500000 )
    NEW TopMetal1 0 + SHAPE STRIPE ( 275000 500000 ) tm1_tm2
  + USE POWER ;
END SPECIALNETS

END DESIGN
