VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO gds_test_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN gds_test_block 0 0 ;
  SIZE 2.16 BY 1.08 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M2 ;
        RECT 0 0.531 0.018 0.549 ;
    END
  END a
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M2 ;
        RECT 2.142 0.531 2.16 0.549 ;
    END
  END y
END gds_test_block
END LIBRARY
