# gated.def : placed layout of gated.v
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pcc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6000 1000 ) ;
ROW ROW_0 asap7sc7p5t 300 200 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 300 470 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 300 200 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + PLACED ( 300 470 ) FS ;
    - u_icg ICGx1_ASAP7_75t_R + PLACED ( 1800 200 ) N ;
    - u_reg0 SDFHx1_ASAP7_75t_L + PLACED ( 1800 470 ) FS ;
    - u_reg1 SDFHx1_ASAP7_75t_L + PLACED ( 3300 200 ) N ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 4800 200 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 4800 470 ) FS ;
END COMPONENTS
PINS 6 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 1000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 2000 0 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 3000 0 ) N ;
    - gate_en + NET gate_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 4000 0 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 5000 0 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 5500 0 ) N ;
END PINS
NETS 10 ;
    - clk_core ( PIN clk_core ) ( u_icg CLK ) ( u_reg1 CLK ) + USE CLOCK ;
    - gated_clk ( u_icg GCLK ) ( u_reg0 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_icg SE ) ( u_reg0 SE ) ( u_reg1 SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( hold1 A ) + USE SIGNAL ;
    - delayed ( hold1 Y ) ( u_reg0 SI ) + USE SIGNAL ;
    - gate_en ( PIN gate_en ) ( u_icg ENA ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( u_reg0 D ) + USE SIGNAL ;
    - q0 ( u_reg0 QN ) ( u_reg1 D ) ( u_reg1 SI ) + USE SIGNAL ;
    - q1 ( u_reg1 QN ) ( u_inv A ) + USE SIGNAL ;
    - data_out ( u_inv Y ) ( PIN data_out ) + USE SIGNAL ;
END NETS
END DESIGN
