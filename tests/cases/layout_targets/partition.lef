# A bare 20 x 20 um partition for the layout target check's bad case
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO case_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 20 ;
  OBS
    LAYER M1 ;
      RECT 0 0 20 20 ;
  END
END case_partition

END LIBRARY
