VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO mmrx
  FOREIGN mmrx 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 60 ;
  PIN apb_paddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  29.85 0 30.15 2 ;
    END
  END apb_paddr[0]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  49.85 0 50.15 2 ;
    END
  END clk
  PIN fab_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  98 29.85 100 30.15 ;
    END
  END fab_valid
  PIN rx0_sop
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  98 44.85 100 45.15 ;
    END
  END rx0_sop
  PIN rx0_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 49.85 2 50.15 ;
    END
  END rx0_valid
  PIN VGND
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met4 ;
        RECT  0 19.2 100 20.8 ;
    END
  END VGND
  PIN VPWR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  0 39.2 100 40.8 ;
    END
  END VPWR
  OBS
    LAYER met1 ;
     RECT  0 0 100 60 ;
    LAYER met2 ;
     RECT  0 0 100 60 ;
    LAYER met3 ;
     RECT  0 0 100 60 ;
    LAYER met4 ;
     RECT  0 0 100 60 ;
    LAYER met5 ;
     RECT  0 0 100 60 ;
  END
END mmrx
END LIBRARY
