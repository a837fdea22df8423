VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO seam_case
  FOREIGN seam_case 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 24 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 2 0 3.6 24 ;
        RECT 9.2 0 10.8 24 ;
        RECT 16.4 0 18 13.4 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 5.2 0 6.8 24 ;
        RECT 12.4 0 14 24 ;
    END
  END VSS
  PIN cbus_in_d[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7 0 7.024 0.2 ;
    END
  END cbus_in_d[0]
  PIN cbus_in_d[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.144 0 7.168 0.2 ;
    END
  END cbus_in_d[1]
  PIN cbus_out_d[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7 23.8 7.024 24 ;
    END
  END cbus_out_d[0]
  PIN cbus_out_d[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.288 23.8 7.312 24 ;
    END
  END cbus_out_d[1]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 12 0.2 12.024 ;
    END
  END clk
  OBS
    LAYER M1 ;
      RECT 0.5 0.5 14.5 23.5 ;
      RECT 14.5 0.5 19.5 13.9 ;
  END
END seam_case

END LIBRARY
