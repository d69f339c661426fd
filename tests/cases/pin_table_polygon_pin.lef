VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO nhu_top
  FOREIGN nhu_top 0 0 ;
  CLASS BLOCK ;
  SIZE 604 BY 201.5 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1.968 0.3 1.992 ;
    END
  END core_clk
  PIN retire_valid[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  295.776 0 295.8 0.3 ;
    END
  END retire_valid[0]
  PIN retire_epoch[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        POLYGON  294.816 0 294.84 0 294.84 0.3 294.816 0.3 ;
    END
  END retire_epoch[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  3.303 3.357 4.903 8 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  0.178 42 1.778 58 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 604 201.5 ;
  END
END nhu_top
END LIBRARY
