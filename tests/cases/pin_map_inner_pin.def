VERSION 5.8 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
PINS 1 ;
- a + NET a + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -42 ) ( 12 42 )
  + PLACED ( 5000 5000 ) N ;
END PINS
