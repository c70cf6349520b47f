VERSION 5.8 ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - u1 and2 + PLACED ( 0 0 ) N ;
    - u2 and2 + PLACED ( 10000 0 ) N ;
    - u3 and2 + PLACED ( 10000 10000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 3 ;
    - n1 ( u1 X ) ( u2 A ) ( u3 A ) + USE SIGNAL
      + ROUTED Metal2 ( 1950 1200 ) ( * 5000 )
      NEW Metal2 ( 1950 5000 ) ( 10550 * )
      NEW Metal2 ( 10550 5000 ) ( * 1200 )
      NEW Metal2 ( 10550 5000 ) ( * 11200 )
      NEW Metal1 ( 1950 1200 ) Via1_YY
      NEW Metal1 ( 10550 1200 ) Via1_YY
      NEW Metal1 ( 10550 11200 ) Via1_YY ;
    - n2 ( u2 X ) ( u1 A ) + USE SIGNAL
      + ROUTED Metal2 ( 11950 1200 ) ( * 3000 )
      NEW Metal2 ( 550 3000 ) ( 11950 * )
      NEW Metal2 ( 550 3000 ) ( * 1200 )
      NEW Metal1 ( 11950 1200 ) Via1_YY
      NEW Metal1 ( 550 1200 ) Via1_YY ;
    - n3 ( u3 X ) ( u1 B ) + USE SIGNAL
      + ROUTED Metal2 ( 11950 11200 ) ( * 14000 )
      NEW Metal2 ( 550 14000 ) ( 11950 * )
      NEW Metal2 ( 550 14000 ) ( * 2200 )
      NEW Metal1 ( 11950 11200 ) Via1_YY
      NEW Metal1 ( 550 2200 ) Via1_YY ;
END NETS
END DESIGN
