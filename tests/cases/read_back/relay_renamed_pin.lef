VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO relay
  FOREIGN relay 0 0 ;
  CLASS BLOCK ;
  SIZE 96 BY 75.6 ;
  PIN clk_i
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 30.03 1 30.23 ;
    END
  END clk_i
  PIN rst_ni
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 21.63 1 21.83 ;
    END
  END rst_ni
  PIN data_i
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 38.43 1 38.63 ;
    END
  END data_i
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 28.58 0 28.78 1 ;
    END
  END data_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 10 2 12.2 73.6 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 30 2 32.2 73.6 ;
    END
  END VSS
  OBS
    LAYER OVERLAP ;
      POLYGON 0 0 0 75.6 57.6 75.6 57.6 41.58 96 41.58 96 0 ;
    LAYER Metal1 ;
      RECT 0 0 96 41.58 ;
      RECT 0 41.58 57.6 75.6 ;
    LAYER Via1 ;
      RECT 0 0 96 41.58 ;
      RECT 0 41.58 57.6 75.6 ;
    LAYER Metal2 ;
      RECT 0 0 96 41.58 ;
      RECT 0 41.58 57.6 75.6 ;
    LAYER Via2 ;
      RECT 0 0 96 41.58 ;
      RECT 0 41.58 57.6 75.6 ;
    LAYER Metal3 ;
      RECT 0 0 96 41.58 ;
      RECT 0 41.58 57.6 75.6 ;
    LAYER Via3 ;
      RECT 0 0 96 41.58 ;
      RECT 0 41.58 57.6 75.6 ;
    LAYER Metal4 ;
      RECT 0 0 96 41.58 ;
      RECT 0 41.58 57.6 75.6 ;
    LAYER Via4 ;
      RECT 0 0 96 41.58 ;
      RECT 0 41.58 57.6 75.6 ;
    LAYER Metal5 ;
      RECT 0 0 96 41.58 ;
      RECT 0 41.58 57.6 75.6 ;
    LAYER TopVia1 ;
      RECT 0 0 96 41.58 ;
      RECT 0 41.58 57.6 75.6 ;
  END
END relay

END LIBRARY
