VERSION 5.8 ;
MACRO wcb_bank
  CLASS BLOCK ;
  SIZE 114.264 BY 72.36 ;
  PIN st_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.64 0 56.664 0.084 ;
    END
  END st_valid
END wcb_bank
MACRO fakeram_256x64
  CLASS BLOCK ;
  SIZE 16.72 BY 42.0 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1.0 0.024 1.1 ;
    END
  END clk
END fakeram_256x64
END LIBRARY
