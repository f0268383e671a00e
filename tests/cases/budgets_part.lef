VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ire_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 19.958 5.0 20.0 5.024 ;
    END
  END clk
  PIN bcast_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 19.958 5.24 20.0 5.264 ;
    END
  END bcast_data[1]
  PIN bcast_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 19.958 5.48 20.0 5.504 ;
    END
  END bcast_data[0]
  PIN psum_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 19.958 5.72 20.0 5.744 ;
    END
  END psum_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 1.0 0.5 1.12 9.5 ;
    END
  END VDD
END ire_part

END LIBRARY
