VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
END DESIGN
