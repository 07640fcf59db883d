VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO vl_arbiter
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN vl_arbiter 0 0 ;
  SIZE 151.200 BY 54.000 ;
  SYMMETRY X Y ;
  PIN le0_cand[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 72.444 53.808 72.468 54.000 ;
    END
  END le0_cand[0]
  PIN le1_cand[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 72.444 0.000 72.468 0.192 ;
    END
  END le1_cand[0]
  PIN le2_cand[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 78.732 53.808 78.756 54.000 ;
    END
  END le2_cand[0]
  PIN le3_cand[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 78.732 0.000 78.756 0.192 ;
    END
  END le3_cand[0]
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 151.200 54.000 ;
  END
END vl_arbiter

END LIBRARY
