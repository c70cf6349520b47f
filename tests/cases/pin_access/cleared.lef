# ---------------------------------------------------------------
# cleared.lef : small abstract with every signal pin cleared on Metal3
# ---------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ogallala_pbm
  FOREIGN ogallala_pbm 0 0 ;
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 300 BY 200 ;
  PIN s_axis_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0.00 150.00 0.72 150.20 ;
    END
  END s_axis_tdata[0]
  PIN req_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0.00 146.00 0.72 146.20 ;
    END
  END req_valid
  PIN clk_cfg
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0.00 104.00 0.72 104.20 ;
    END
  END clk_cfg
  PIN clk_mem
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0.00 100.00 0.72 100.20 ;
    END
  END clk_mem
  PIN rst_mem_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0.00 96.00 0.72 96.20 ;
    END
  END rst_mem_n
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0.00 130.00 0.72 130.20 ;
    END
  END test_mode
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0.00 126.00 0.72 126.20 ;
    END
  END scan_in[0]
  PIN s_axil_awaddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  149.07 112.00 149.79 112.20 ;
    END
  END s_axil_awaddr[0]
  PIN cfg_irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  149.07 115.00 149.79 115.20 ;
    END
  END cfg_irq
  PIN mod0_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 30.00 300.00 30.20 ;
    END
  END mod0_data[0]
  PIN mod2_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 80.00 300.00 80.20 ;
    END
  END mod2_data[0]
  PIN clk_hr
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 56.00 300.00 56.20 ;
    END
  END clk_hr
  PIN rst_mod_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 54.00 300.00 54.20 ;
    END
  END rst_mod_n
  PIN clk_lr
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  299.28 52.00 300.00 52.20 ;
    END
  END clk_lr
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  20.00 5.00 24.00 195.00 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  200.00 5.00 204.00 95.00 ;
    END
  END VSS
  OBS
    LAYER OVERLAP ;
      RECT 0.000 0.000 300.000 100.000 ;
      RECT 0.000 100.000 150.000 200.000 ;
    LAYER Metal1 ;
      RECT 0.000 0.000 300.000 100.000 ;
      RECT 0.000 100.000 150.000 200.000 ;
    LAYER Metal2 ;
      RECT 0.000 0.000 300.000 100.000 ;
      RECT 0.000 100.000 150.000 200.000 ;
    LAYER Metal3 ;
      RECT 0.000 0.000 300.000 29.400 ;
      RECT 0.000 29.400 298.680 30.800 ;
      RECT 0.000 30.800 300.000 51.400 ;
      RECT 0.000 51.400 298.680 52.800 ;
      RECT 0.000 52.800 300.000 53.400 ;
      RECT 0.000 53.400 298.680 54.800 ;
      RECT 0.000 54.800 300.000 55.400 ;
      RECT 0.000 55.400 298.680 56.800 ;
      RECT 0.000 56.800 300.000 79.400 ;
      RECT 0.000 79.400 298.680 80.800 ;
      RECT 0.000 80.800 300.000 95.400 ;
      RECT 1.320 95.400 300.000 96.800 ;
      RECT 0.000 96.800 300.000 99.400 ;
      RECT 1.320 99.400 300.000 100.000 ;
      RECT 1.320 100.000 150.000 100.800 ;
      RECT 0.000 100.800 150.000 103.400 ;
      RECT 1.320 103.400 150.000 104.800 ;
      RECT 0.000 104.800 150.000 111.400 ;
      RECT 0.000 111.400 148.470 112.800 ;
      RECT 0.000 112.800 150.000 114.400 ;
      RECT 0.000 114.400 148.470 115.800 ;
      RECT 0.000 115.800 150.000 125.400 ;
      RECT 1.320 125.400 150.000 126.800 ;
      RECT 0.000 126.800 150.000 129.400 ;
      RECT 1.320 129.400 150.000 130.800 ;
      RECT 0.000 130.800 150.000 145.400 ;
      RECT 1.320 145.400 150.000 146.800 ;
      RECT 0.000 146.800 150.000 149.400 ;
      RECT 1.320 149.400 150.000 150.800 ;
      RECT 0.000 150.800 150.000 200.000 ;
    LAYER Metal4 ;
      RECT 0.000 0.000 300.000 100.000 ;
      RECT 0.000 100.000 150.000 200.000 ;
    LAYER Metal5 ;
      RECT 0.000 0.000 300.000 100.000 ;
      RECT 0.000 100.000 150.000 200.000 ;
    LAYER TopMetal1 ;
      RECT 0.000 0.000 300.000 100.000 ;
      RECT 0.000 100.000 150.000 200.000 ;
  END
END ogallala_pbm
END LIBRARY
