VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ribwort_rmsc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 440000 440000 ) ;
VIAS 1 ;
    - via1_2_2200_440_1_5_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 5  ;
END VIAS
COMPONENTS 4 ;
    - corner_sw sg13g2_Corner + FIXED ( 40000 40000 ) N ;
    - corner_se sg13g2_Corner + FIXED ( 220000 40000 ) N ;
    - corner_nw sg13g2_Corner + FIXED ( 40000 220000 ) N ;
    - corner_ne sg13g2_Corner + FIXED ( 220000 220000 ) N ;
END COMPONENTS
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 130000 130000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED Metal1 0 + SHAPE STRIPE ( 300000 300000 ) via1_2_2200_440_1_5_410_410 ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
