# TopMetal2 without a DC limit
VERSION 5.8 ;

LAYER TopMetal2
  TYPE		ROUTING ;
  DIRECTION	HORIZONTAL ;
  WIDTH		2 ;
  THICKNESS 3.0 ;
END TopMetal2

END LIBRARY
