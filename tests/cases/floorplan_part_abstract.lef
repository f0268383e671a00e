# abstract of ire_part for the top's cases: the planned outline, four pins low on the east edge on M4 tracks, supply on M5
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ire_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 138.024 BY 111.780 ;
  SYMMETRY X Y ;
  PIN bcast_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 137.952 20.160 138.024 20.184 ;
    END
  END bcast_valid
  PIN psum_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 137.952 20.208 138.024 20.232 ;
    END
  END psum_valid
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 137.952 20.256 138.024 20.280 ;
    END
  END clk
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 137.952 20.304 138.024 20.328 ;
    END
  END scan_in[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 30.240 0.540 30.360 111.240 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 30.432 0.540 30.552 111.240 ;
    END
  END VSS
END ire_part

END LIBRARY
