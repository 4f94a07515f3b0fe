VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sas_former ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4046880 1016820 ) ;
COMPONENTS 166935 ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 159360 476280 ) FS + REGION aon_west ;
    - ANTENNA_10 sg13g2_antennanp + PLACED ( 160800 453600 ) FS + REGION aon_west ;
    - ANTENNA_11 sg13g2_antennanp + PLACED ( 160800 589680 ) FS + REGION aon_west ;
