VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN signal_on_topmetal1 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 2 ;
- u_launch sg13g2_dfrbpq_1 + PLACED ( 15360 18900 ) N ;
- u_capture sg13g2_buf_1 + PLACED ( 119520 139860 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
- VDD ( * VDD )
  + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 10000 100000 ) ( 190000 100000 )
    NEW TopMetal1 6000 + SHAPE STRIPE ( 100000 10000 ) ( 100000 190000 )
  + USE POWER ;
- VSS ( * VSS )
  + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 10000 120000 ) ( 190000 120000 )
  + USE GROUND ;
END SPECIALNETS
NETS 1 ;
- sample ( u_launch Q ) ( u_capture A )
  + ROUTED Metal2 ( 20160 20790 ) ( 20160 40320 ) Via2_YX
    NEW Metal3 ( 20160 40320 ) ( 60000 40320 ) Via3_XY
    NEW Metal4 ( 60000 40320 ) ( 60000 60060 ) Via4_YX
    NEW Metal5 ( 60000 60060 ) ( 80360 60060 ) TopVia1EWNS
    NEW TopMetal1 ( 80360 60060 ) ( 80360 140280 ) TopVia1EWNS
    NEW Metal5 ( 80360 140280 ) ( 120000 140280 ) Via4_YX
    NEW Metal4 ( 120000 140280 ) ( 120000 141750 )
  + USE SIGNAL ;
END NETS
END DESIGN
