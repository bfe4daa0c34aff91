VERSION 5.8 ;
MACRO blencathra_eq
  CLASS BLOCK ;
  SIZE 100 BY 100 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  10 0 10.14 0.485 ;
    END
  END clk_core
  PIN clk_smp
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 50 0.8 50.3 ;
    END
  END clk_smp
  PIN est_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 60 0.8 60.3 ;
    END
  END est_data[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  0 20 5 23.2 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met4 ;
        RECT  0 70 1.6 75 ;
    END
  END VSS
  OBS
    LAYER met1 ;
     RECT  0 0 100 100 ;
  END
END blencathra_eq
END LIBRARY
