# floorplan.def : small floorplan at 51.5 % utilization
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pcc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6000 1000 ) ;
ROW ROW_0 asap7sc7p5t 300 200 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 300 470 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 300 200 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + PLACED ( 300 470 ) FS ;
    - u_reg0 SDFHx1_ASAP7_75t_L + PLACED ( 1800 200 ) N ;
    - u_reg1 SDFHx1_ASAP7_75t_L + PLACED ( 1800 470 ) FS ;
    - u_reg2 SDFHx1_ASAP7_75t_L + PLACED ( 3300 200 ) N ;
    - u_reg3 SDFHx1_ASAP7_75t_L + PLACED ( 3300 470 ) FS ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 4800 200 ) N ;
END COMPONENTS
END DESIGN
