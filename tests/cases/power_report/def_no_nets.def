VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sas_former ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4046880 1016820 ) ;
COMPONENTS 1 ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 159360 476280 ) FS + REGION aon_west ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
