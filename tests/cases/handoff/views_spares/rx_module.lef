VERSION 5.8 ;
MACRO rx_module
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 115.992 BY 77.22 ;
  PIN rx_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 57.708 0 57.726 0.037 ;
    END
  END rx_clk
END rx_module
END LIBRARY
