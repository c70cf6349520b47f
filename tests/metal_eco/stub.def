VERSION 5.8 ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - u1 and2 + PLACED ( 0 0 ) N ;
    - u2 and2 + PLACED ( 10000 0 ) N ;
    - u3 and2 + PLACED ( 1400 10000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 2 ;
    - n1 ( u1 X ) ( u2 A ) ( u3 A ) + USE SIGNAL
      + ROUTED Metal3 ( 1950 1200 ) ( 10550 * )
      NEW Metal2 ( 1950 1200 ) ( * 11200 )
      NEW Metal1 ( 1950 1200 ) Via1_YY
      NEW Metal2 ( 1950 1200 ) Via2_YX
      NEW Metal2 ( 10550 1200 ) Via2_YX
      NEW Metal1 ( 10550 1200 ) Via1_YY
      NEW Metal1 ( 1950 11200 ) Via1_YY ;
    - n2 ( u2 X ) ( u1 A ) + USE SIGNAL ;
END NETS
END DESIGN
