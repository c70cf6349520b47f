VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER Metal1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.16 ;
END Metal1

LAYER Via1
  TYPE CUT ;
END Via1

LAYER Metal2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.2 ;
END Metal2

Via  Via1_YY DEFAULT
  LAYER Metal1 ;
      RECT -0.105 -0.145 0.105 0.145 ;
    LAYER Via1 ;
      RECT -0.095 -0.095 0.095 0.095 ;
    LAYER Metal2 ;
      RECT -0.1 -0.145 0.1 0.145 ;
  END Via1_YY

MACRO and2
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 2.4 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER Metal1 ;
        RECT 0.4 1.0 0.7 1.4 ;
    END
  END A
  PIN B
    DIRECTION INPUT ;
    PORT
      LAYER Metal1 ;
        RECT 0.4 2.0 0.7 2.4 ;
    END
  END B
  PIN X
    DIRECTION OUTPUT ;
    PORT
      LAYER Metal1 ;
        RECT 1.8 1.0 2.1 2.4 ;
    END
  END X
END and2

END LIBRARY
