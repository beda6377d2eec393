# An abstract of the partition that breaks its layers: a signal pin on TopMetal1, a supply pin
# on Metal5 and an obstruction on TopMetal2.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO l0c_quad
  CLASS BLOCK ;
  SIZE 762.24 BY 1315.44 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 300.0 1315.0 300.2 1315.44 ;
    END
  END clk
  PIN drain_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT 100.0 1310.0 101.64 1315.44 ;
    END
  END drain_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 20.0 0.0 30.0 1315.44 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal5 ;
        RECT 40.0 0.0 42.0 1315.44 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 0 0 762.24 1315.44 ;
    LAYER TopMetal2 ;
      RECT 0 0 762.24 1315.44 ;
  END
END l0c_quad

END LIBRARY
