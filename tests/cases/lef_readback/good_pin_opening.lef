# ---------------------------------------------------------------
# good_pin_opening.lef : Metal3 obstruction cleared around pin clk_hr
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
      RECT 0.000 0.000 300.000 55.400 ;
      RECT 0.000 55.400 298.680 56.800 ;
      RECT 0.000 56.800 300.000 100.000 ;
      RECT 0.000 100.000 150.000 200.000 ;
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
