VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO pcc_slice
  FOREIGN pcc_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 30 BY 30 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.168 29.916 15.192 30 ;
    END
  END clk_core
  PIN clk_media
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.976 29.916 15 30 ;
    END
  END clk_media
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.072 29.916 15.096 30 ;
    END
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.88 29.916 14.904 30 ;
    END
  END data_out
  OBS
    LAYER LVTN ;
     RECT  14.88 5.94 16.092 30 ;
    LAYER LVTP ;
     RECT  14.88 5.94 16.092 30 ;
    LAYER M1 ;
     RECT  14.88 5.94 16.092 30 ;
    LAYER M2 ;
     RECT  14.88 5.94 16.092 30 ;
  END
END pcc_slice
END LIBRARY
