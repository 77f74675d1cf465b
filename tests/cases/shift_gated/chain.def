# chain.def : placed layout of chain.v
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pcc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6000 1000 ) ;
ROW ROW_0 asap7sc7p5t 300 200 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 300 470 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 300 200 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + PLACED ( 300 470 ) FS ;
    - u_icg ICGx1_ASAP7_75t_R + PLACED ( 1002 200 ) N ;
    - u_reg0 SDFHx1_ASAP7_75t_L + PLACED ( 2190 200 ) N ;
    - u_reg2 SDFHx1_ASAP7_75t_L + PLACED ( 3810 200 ) N ;
    - out_buf BUFx2_ASAP7_75t_R + PLACED ( 5322 200 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 1002 470 ) FS ;
    - u_reg1 SDFHx1_ASAP7_75t_L + PLACED ( 1596 470 ) FS ;
    - scan_lockup_0_1 DLLx1_ASAP7_75t_L + PLACED ( 3216 470 ) FS ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 4296 470 ) FS ;
END COMPONENTS
PINS 7 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 1000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 1800 0 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 2600 0 ) N ;
    - gate_en + NET gate_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 3400 0 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 4200 0 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 5000 0 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 5600 0 ) N ;
END PINS
NETS 13 ;
    - clk_core ( PIN clk_core ) ( u_icg CLK ) ( u_reg2 CLK ) + USE CLOCK ;
    - gated_clk ( u_icg GCLK ) ( u_reg0 CLK ) ( u_reg1 CLK ) ( scan_lockup_0_1 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_icg SE ) ( u_reg0 SE ) ( u_reg1 SE ) ( u_reg2 SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( hold1 A ) + USE SIGNAL ;
    - delayed ( hold1 Y ) ( u_reg0 SI ) + USE SIGNAL ;
    - gate_en ( PIN gate_en ) ( u_icg ENA ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( u_reg0 D ) + USE SIGNAL ;
    - q0 ( u_reg0 QN ) ( u_reg1 D ) ( u_reg1 SI ) + USE SIGNAL ;
    - q1 ( u_reg1 QN ) ( scan_lockup_0_1 D ) ( u_reg2 D ) + USE SIGNAL ;
    - lockup_q ( scan_lockup_0_1 Q ) ( u_reg2 SI ) + USE SIGNAL ;
    - q2 ( u_reg2 QN ) ( u_inv A ) ( out_buf A ) + USE SIGNAL ;
    - data_out ( u_inv Y ) ( PIN data_out ) + USE SIGNAL ;
    - scan_out ( out_buf Y ) ( PIN scan_out ) + USE SIGNAL ;
END NETS
END DESIGN
