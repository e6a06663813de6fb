# Memory abstracts merged before the SRAM release

VERSION 5.7 ;
BUSBITCHARS "[]" ;

MACRO fakeram_256x64
  CLASS BLOCK ;
  SIZE 10.000 BY 60.000 ;
END fakeram_256x64

END LIBRARY
