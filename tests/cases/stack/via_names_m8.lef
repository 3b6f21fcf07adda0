# Test stack whose via names the removed M8
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
MANUFACTURINGGRID 0.001 ;

LAYER M1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
  SPACING 0.032 ;
END M1

LAYER V1
  TYPE CUT ;
  SPACING 0.018 ;
  WIDTH 0.018 ;
END V1

LAYER M2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
  SPACING 0.032 ;
END M2

LAYER V2
  TYPE CUT ;
  SPACING 0.018 ;
  WIDTH 0.018 ;
END V2

LAYER M3
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
  SPACING 0.032 ;
END M3

LAYER V3
  TYPE CUT ;
  SPACING 0.018 ;
  WIDTH 0.018 ;
END V3

LAYER M4
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
  SPACING 0.032 ;
END M4

LAYER V4
  TYPE CUT ;
  SPACING 0.018 ;
  WIDTH 0.018 ;
END V4

LAYER M5
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
  SPACING 0.032 ;
END M5

LAYER V5
  TYPE CUT ;
  SPACING 0.018 ;
  WIDTH 0.018 ;
END V5

LAYER M6
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
  SPACING 0.032 ;
END M6

LAYER V6
  TYPE CUT ;
  SPACING 0.018 ;
  WIDTH 0.018 ;
END V6

LAYER M7
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
  SPACING 0.032 ;
END M7

VIA VIA67 DEFAULT
  LAYER M6 ;
    RECT -0.016 -0.016 0.016 0.016 ;
  LAYER V6 ;
    RECT -0.016 -0.016 0.016 0.016 ;
  LAYER M7 ;
    RECT -0.016 -0.016 0.016 0.016 ;
END VIA67

VIA VIA78 DEFAULT
  LAYER M7 ;
    RECT -0.016 -0.016 0.016 0.016 ;
  LAYER V7 ;
    RECT -0.016 -0.016 0.016 0.016 ;
  LAYER M8 ;
    RECT -0.016 -0.016 0.016 0.016 ;
END VIA78

END LIBRARY
