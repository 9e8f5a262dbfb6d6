# Abstract with lane_sample[1] moved off the south edge, reg_ack missing and
# a pin that is no port
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO sarez_lto
  FOREIGN sarez_lto 0 0 ;
  CLASS BLOCK ;
  SIZE 502.956 BY 248.4 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  251.184 248.316 251.208 248.4 ;
    END
  END clk_core
  PIN lane_sample[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.184 0 20.208 0.084 ;
    END
  END lane_sample[0]
  PIN lane_sample[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.184 0.5 21.208 0.584 ;
    END
  END lane_sample[1]
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 100.992 0.084 101.016 ;
    END
  END scan_en
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  493.26 2.151 494.86 246.46 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 502.956 248.4 ;
  END
END sarez_lto
END LIBRARY
