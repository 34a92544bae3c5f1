# ----------------------------------------------------------------------------
# measure_lane.lef
# Outline of the small lane for the channel case
# ----------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO msl_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 10 ;
END msl_lane

END LIBRARY
