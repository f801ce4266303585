VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO small
  FOREIGN small 0 0 ;
  CLASS BLOCK ;
  SIZE 150 BY 100 ;
  PIN clk_i
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 7 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 1.4508 ;
    PORT
      LAYER Metal3 ;
        RECT  0 49.9 1 50.1 ;
    END
  END clk_i
  PIN d_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 58.3 1 58.5 ;
    END
  END d_i[0]
  PIN d_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 66.7 1 66.9 ;
    END
  END d_i[1]
  PIN d_i[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3 75.1 4 75.3 ;
    END
  END d_i[2]
  PIN d_i[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 83.5 1 83.7 ;
    END
  END d_i[3]
  PIN q_o[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  40.22 0 40.42 1 ;
    END
  END q_o[0]
  PIN q_o[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  50.78 0 50.98 1 ;
    END
  END q_o[1]
  PIN q_o[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  61.82 0 62.02 1 ;
    END
  END q_o[2]
  PIN ready_o
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  149 20.1 150 20.3 ;
    END
  END ready_o
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  10 5 12.2 95 ;
        RECT  110 5 112.2 53 ;
    END
  END VDD
  OBS
    LAYER OVERLAP ;
      POLYGON 0 0 0 100 90 100 90 55 150 55 150 0 ;
    LAYER Metal1 ;
      RECT 0 0 150 55 ;
      RECT 0 55 90 100 ;
  END
END small

END LIBRARY
