VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO lane_engine
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN lane_engine 0 0 ;
  SIZE 194.400 BY 71.280 ;
  SYMMETRY X Y ;
  PIN cand_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 193.404 0.000 193.428 0.192 ;
    END
  END cand_data[0]
  PIN cand_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 193.308 0.000 193.332 0.192 ;
    END
  END cand_data[1]
  # 12 nm east of its M5 track
  PIN cand_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 193.224 0.000 193.248 0.192 ;
    END
  END cand_data[2]
  PIN enq_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.980 0.000 2.004 0.192 ;
    END
  END enq_valid
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 194.400 71.280 ;
  END
END lane_engine

END LIBRARY
