VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
NETS 1 ;
- n1 ( u1 Y ) ( u2 A )
  + ROUTED M3 ( 1000 1000 ) ( * 9000 ) VIA34 NEW M4 ( 1000 9000 ) ( 7000 * ) ;
END NETS
END DESIGN
