# ----------------------------------------------------------------------------
# measure_channels.def
# Four small lanes, 13 um apart between lanes 1 and 2
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN msl_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 80000 ) ;
COMPONENTS 4 ;
    - u_lane0 msl_lane + FIXED ( 10000 67000 ) N ;
    - u_lane1 msl_lane + FIXED ( 10000 45000 ) N ;
    - u_lane2 msl_lane + FIXED ( 10000 22000 ) N ;
    - u_lane3 msl_lane + FIXED ( 10000 0 ) N ;
END COMPONENTS
END DESIGN
