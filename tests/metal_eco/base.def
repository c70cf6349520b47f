VERSION 5.8 ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 5 ;
    - u1 and2 + PLACED ( 0 0 ) N ;
    - u2 and2 + PLACED ( 10000 0 ) N ;
    - spare_00_nand2_0 nand2 + FIXED ( 20000 0 ) N ;
    - spare_00_nand2_1 nand2 + FIXED ( 24000 0 ) N ;
    - spare_00_tielo_0 tielo + FIXED ( 30000 0 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 3 ;
    - n1 ( u1 X ) ( u2 A ) + USE SIGNAL
      + ROUTED Metal2 ( 1950 1200 ) ( * 5000 )
      NEW Metal2 ( 1950 5000 ) ( 10550 * )
      NEW Metal2 ( 10550 5000 ) ( * 1200 )
      NEW Metal1 ( 1950 1200 ) Via1_YY
      NEW Metal1 ( 10550 1200 ) Via1_YY ;
    - n2 ( u2 X ) ( u1 A ) + USE SIGNAL
      + ROUTED Metal2 ( 11950 1200 ) ( * 3000 )
      NEW Metal2 ( 550 3000 ) ( 11950 * )
      NEW Metal2 ( 550 3000 ) ( * 1200 )
      NEW Metal1 ( 11950 1200 ) Via1_YY
      NEW Metal1 ( 550 1200 ) Via1_YY ;
    - spare_00_lo_0 ( spare_00_tielo_0 L_LO ) ( spare_00_nand2_0 A ) ( spare_00_nand2_0 B ) ( spare_00_nand2_1 A ) ( spare_00_nand2_1 B ) + USE SIGNAL
      + ROUTED Metal2 ( 30550 1200 ) ( * 7000 )
      NEW Metal2 ( 20550 7000 ) ( 30550 * )
      NEW Metal2 ( 20550 7000 ) ( * 1200 )
      NEW Metal2 ( 21150 7000 ) ( * 2200 )
      NEW Metal2 ( 24550 7000 ) ( * 1200 )
      NEW Metal2 ( 25150 7000 ) ( * 2200 )
      NEW Metal1 ( 30550 1200 ) Via1_YY
      NEW Metal1 ( 20550 1200 ) Via1_YY
      NEW Metal1 ( 21150 2200 ) Via1_YY
      NEW Metal1 ( 24550 1200 ) Via1_YY
      NEW Metal1 ( 25150 2200 ) Via1_YY ;
END NETS
END DESIGN
