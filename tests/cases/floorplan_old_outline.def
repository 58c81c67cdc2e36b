# floorplan_old_outline.def  Outline of the earlier 3.45 to 1 die
# A bad input of checks/floorplan_check.py: the die of 402.354 x 116.640 um
# has an aspect ratio of 3.45, so the outline group must fail.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kkr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 402354 116640 ) ;
END DESIGN
