# ==============================================================================
# withdrawn_macro.lef: macro abstracts with the withdrawn SRAM
# ==============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;

MACRO fakeram7_64x256
  CLASS BLOCK ;
  SIZE 33.25 BY 46.8 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.0 20.0 0.024 20.024 ;
    END
  END clk
END fakeram7_64x256

MACRO fakeram7_256x256
  CLASS BLOCK ;
  SIZE 33.25 BY 84.0 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.0 40.0 0.024 40.024 ;
    END
  END clk
END fakeram7_256x256

END LIBRARY
