VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

SITE asap7sc7p5t
  CLASS CORE ;
  SIZE 0.054 BY 0.270 ;
END asap7sc7p5t

# One master stands for twenty rows of placed cells
MACRO CELLGROUP_ASAP7_75t_L
  CLASS CORE ;
  SIZE 5.400 BY 5.400 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
      RECT 0.100 0.100 0.200 0.200 ;
    END
  END A
END CELLGROUP_ASAP7_75t_L

MACRO fakeregfile_128x64
  CLASS BLOCK ;
  SIZE 8.360 BY 33.600 ;
  PIN rdata_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 0.048 0.024 0.072 ;
    END
  END rdata_out[0]
  PIN wd_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 20.016 0.024 20.040 ;
    END
  END wd_in[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
      RECT 0.048 0.384 8.312 0.480 ;
    END
  END VDD
  OBS
    LAYER M1 ;
    RECT 0.000 0.000 8.360 33.600 ;
  END
END fakeregfile_128x64

END LIBRARY
