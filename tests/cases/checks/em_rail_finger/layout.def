VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_rail_finger ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;

COMPONENTS 1 ;
- u_flop sg13g2_sdfrbpq_1 + PLACED ( 10080 26460 ) N ;
END COMPONENTS

PINS 1 ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT + LAYER Metal1 ( -220 -220 ) ( 220 220 ) + FIXED ( 50000 30240 ) N ;
END PINS

SPECIALNETS 1 ;
- VDD ( PIN VDD ) ( u_flop VDD ) + USE POWER
  + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 30240 ) ( 60000 30240 ) ;
END SPECIALNETS

END DESIGN
