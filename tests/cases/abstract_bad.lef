VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
# A block abstract that the pin cut must refuse: the signal pin "inner"
# stands inside the outline, where no pocket can reach it from an edge.
MACRO bad_block
  FOREIGN bad_block 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN edge
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.008 0 1.032 0.084 ;
    END
  END edge
  PIN inner
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.004 5 5.028 5.084 ;
    END
  END inner
  OBS
    LAYER M5 ;
     RECT  0 -0.023 10 10.023 ;
  END
END bad_block

END LIBRARY
