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
  AREA 0.144 ;
END Metal2

LAYER Via2
  TYPE CUT ;
END Via2

LAYER Metal3
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.2 ;
  AREA 0.144 ;
END Metal3

VIA Via1_YY DEFAULT
  LAYER Metal1 ;
    RECT -0.105 -0.145 0.105 0.145 ;
  LAYER Via1 ;
    RECT -0.095 -0.095 0.095 0.095 ;
  LAYER Metal2 ;
    RECT -0.1 -0.145 0.1 0.145 ;
END Via1_YY

VIA Via2_YX DEFAULT
  LAYER Metal2 ;
    RECT -0.145 -0.1 0.145 0.1 ;
  LAYER Via2 ;
    RECT -0.095 -0.095 0.095 0.095 ;
  LAYER Metal3 ;
    RECT -0.1 -0.145 0.1 0.145 ;
END Via2_YX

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
        RECT 1.0 2.0 1.3 2.4 ;
    END
  END B
  PIN X
    DIRECTION OUTPUT ;
    PORT
      LAYER Metal1 ;
        RECT 1.8 1.0 2.1 1.4 ;
    END
  END X
END and2

MACRO nand2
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
        RECT 1.0 2.0 1.3 2.4 ;
    END
  END B
  PIN Y
    DIRECTION OUTPUT ;
    PORT
      LAYER Metal1 ;
        RECT 1.8 1.0 2.1 1.4 ;
    END
  END Y
END nand2

MACRO tielo
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 1.44 BY 3.78 ;
  PIN L_LO
    DIRECTION OUTPUT ;
    PORT
      LAYER Metal1 ;
        RECT 0.4 1.0 0.7 1.4 ;
    END
  END L_LO
END tielo

END LIBRARY
