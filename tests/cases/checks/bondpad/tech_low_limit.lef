# TopMetal2 with a tenth of the technology's DC limit, which leaves the 70 um bridge too narrow
VERSION 5.8 ;

LAYER TopMetal2
  TYPE		ROUTING ;
  DIRECTION	HORIZONTAL ;
  WIDTH		2 ;
  THICKNESS 3.0 ;
  DCCURRENTDENSITY AVERAGE 1.6 ;
END TopMetal2

END LIBRARY
