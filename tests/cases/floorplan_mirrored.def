# floorplan_mirrored.def  Macro row with u_mem_fa1 left unmirrored
# A bad input of checks/floorplan_check.py: u_mem_fa1 stands in R0 (N), so
# its pins face u_mem_fa0 instead of channel C, and the check must fail.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kkr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 405378 115830 ) ;
COMPONENTS 6 ;
    - u_mem_kernel.u_macro fakeram7_256x256 + FIRM ( 2160 28080 ) FN ;
    - u_mem_fa0.u_macro fakeram7_256x256 + FIRM ( 86832 28080 ) N ;
    - u_mem_fa1.u_macro fakeram7_256x256 + FIRM ( 120528 28080 ) N ;
    - u_mem_fb0.u_macro fakeram7_256x256 + FIRM ( 252720 28080 ) N ;
    - u_mem_fb1.u_macro fakeram7_256x256 + FIRM ( 286416 28080 ) FN ;
    - u_mem_intake.u_macro fakeram7_256x256 + FIRM ( 369792 28080 ) N ;
END COMPONENTS
END DESIGN
