# Technology LEF with capacitance on every routing layer, M6 as in M3, so that only M1 to M5 must change
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 4000 ;
END UNITS

LAYER M1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.036 ;
  WIDTH 0.018 ;
  SPACING 0.018 ;
  CAPACITANCE CPERSQDIST 0.0012 ;
  EDGECAPACITANCE 2.5e-05 ;
END M1

LAYER V1
  TYPE CUT ;
  SPACING 0.018 ;
  WIDTH 0.018 ;
END V1

LAYER M2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.036 ;
  WIDTH 0.018 ;
  SPACING 0.018 ;
  CAPACITANCE CPERSQDIST 0.0013 ;
  EDGECAPACITANCE 2.8e-05 ;
END M2

LAYER V2
  TYPE CUT ;
  SPACING 0.018 ;
  WIDTH 0.018 ;
END V2

LAYER M3
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.036 ;
  WIDTH 0.018 ;
  SPACING 0.018 ;
  CAPACITANCE CPERSQDIST 0.0014 ;
  EDGECAPACITANCE 3e-05 ;
END M3

LAYER V3
  TYPE CUT ;
  SPACING 0.018 ;
  WIDTH 0.018 ;
END V3

LAYER M4
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.036 ;
  WIDTH 0.018 ;
  SPACING 0.018 ;
  CAPACITANCE CPERSQDIST 0.0011 ;
  EDGECAPACITANCE 2.6e-05 ;
END M4

LAYER V4
  TYPE CUT ;
  SPACING 0.018 ;
  WIDTH 0.018 ;
END V4

LAYER M5
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.036 ;
  WIDTH 0.018 ;
  SPACING 0.018 ;
  CAPACITANCE CPERSQDIST 0.00105 ;
  EDGECAPACITANCE 2.4e-05 ;
END M5

LAYER V5
  TYPE CUT ;
  SPACING 0.018 ;
  WIDTH 0.018 ;
END V5

LAYER M6
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.036 ;
  WIDTH 0.018 ;
  SPACING 0.018 ;
  CAPACITANCE CPERSQDIST 0.0014 ;
  EDGECAPACITANCE 3e-05 ;
END M6

END LIBRARY
