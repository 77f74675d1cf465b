# used.def : islands.def with two spares of island g00_00 in use
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pcc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 60000 ) ;
ROW ROW_N asap7sc7p5t 1080 1080 N DO 2100 BY 106 STEP 54 540 ;
ROW ROW_FS asap7sc7p5t 1080 1350 FS DO 2100 BY 106 STEP 54 540 ;
COMPONENTS 58 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
    - u_ram_west fakeram7_256x32 + FIXED ( 40000 5400 ) N ;
    - u_ram_east fakeram7_256x32 + FIXED ( 60360 5400 ) FN ;
    - u_west_reg SDFHx1_ASAP7_75t_L + PLACED ( 8100 10800 ) N ;
    - u_west_inv INVx1_ASAP7_75t_L + PLACED ( 20520 40500 ) N ;
    - u_channel_nand NAND2x1_ASAP7_75t_L + PLACED ( 54000 10800 ) N ;
    - u_channel_buf BUFx2_ASAP7_75t_R + PLACED ( 55080 45900 ) N ;
    - u_east_nor NOR2x1_ASAP7_75t_SL + PLACED ( 88020 10800 ) N ;
    - u_east_reg SDFHx1_ASAP7_75t_L + PLACED ( 100440 40500 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 112320 57780 ) N ;
    - spare_g00_00_sdfh_1 SDFHx1_ASAP7_75t_L + FIXED ( 13500 24840 ) N ;
    - spare_g00_00_oai22_1 OAI22x1_ASAP7_75t_L + FIXED ( 14850 24840 ) N ;
    - spare_g00_00_nand2_1 NAND2x1_ASAP7_75t_L + FIXED ( 15390 24840 ) N ;
    - spare_g00_00_nand2_2 NAND2x1_ASAP7_75t_L + FIXED ( 15714 24840 ) N ;
    - spare_g00_00_nor2_1 NOR2x1_ASAP7_75t_L + FIXED ( 16038 24840 ) N ;
    - spare_g00_00_inv_1 INVx1_ASAP7_75t_L + FIXED ( 16362 24840 ) N ;
    - spare_g00_00_inv_3 INVx1_ASAP7_75t_L + FIXED ( 16524 24840 ) N ;
    - spare_g00_00_tiehi_1 TIEHIx1_ASAP7_75t_L + FIXED ( 16686 24840 ) N ;
    - spare_g00_00_xnor2_1 XNOR2x1_ASAP7_75t_L + FIXED ( 13500 25110 ) FS ;
    - spare_g00_00_xnor2_2 XNOR2x1_ASAP7_75t_L + FIXED ( 14148 25110 ) FS ;
    - spare_g00_00_aoi22_1 AOI22x1_ASAP7_75t_L + FIXED ( 14796 25110 ) FS ;
    - spare_g00_00_buf_1 BUFx4f_ASAP7_75t_L + FIXED ( 15336 25110 ) FS ;
    - spare_g00_00_nand2_3 NAND2x1_ASAP7_75t_L + FIXED ( 15768 25110 ) FS ;
    - spare_g00_00_nor2_2 NOR2x1_ASAP7_75t_L + FIXED ( 16092 25110 ) FS ;
    - spare_g00_00_inv_2 INVx1_ASAP7_75t_L + FIXED ( 16416 25110 ) FS ;
    - spare_g00_00_tielo_1 TIELOx1_ASAP7_75t_L + FIXED ( 16578 25110 ) FS ;
    - spare_c0_0_sdfh_1 SDFHx1_ASAP7_75t_L + FIXED ( 52704 24840 ) N ;
    - spare_c0_0_oai22_1 OAI22x1_ASAP7_75t_L + FIXED ( 54054 24840 ) N ;
    - spare_c0_0_nand2_1 NAND2x1_ASAP7_75t_L + FIXED ( 54594 24840 ) N ;
    - spare_c0_0_nand2_2 NAND2x1_ASAP7_75t_L + FIXED ( 54918 24840 ) N ;
    - spare_c0_0_nor2_1 NOR2x1_ASAP7_75t_L + FIXED ( 55242 24840 ) N ;
    - spare_c0_0_inv_1 INVx1_ASAP7_75t_L + FIXED ( 55566 24840 ) N ;
    - spare_c0_0_inv_3 INVx1_ASAP7_75t_L + FIXED ( 55728 24840 ) N ;
    - spare_c0_0_tiehi_1 TIEHIx1_ASAP7_75t_L + FIXED ( 55890 24840 ) N ;
    - spare_c0_0_xnor2_1 XNOR2x1_ASAP7_75t_L + FIXED ( 52704 25110 ) FS ;
    - spare_c0_0_xnor2_2 XNOR2x1_ASAP7_75t_L + FIXED ( 53352 25110 ) FS ;
    - spare_c0_0_aoi22_1 AOI22x1_ASAP7_75t_L + FIXED ( 54000 25110 ) FS ;
    - spare_c0_0_buf_1 BUFx4f_ASAP7_75t_L + FIXED ( 54540 25110 ) FS ;
    - spare_c0_0_nand2_3 NAND2x1_ASAP7_75t_L + FIXED ( 54972 25110 ) FS ;
    - spare_c0_0_nor2_2 NOR2x1_ASAP7_75t_L + FIXED ( 55296 25110 ) FS ;
    - spare_c0_0_inv_2 INVx1_ASAP7_75t_L + FIXED ( 55620 25110 ) FS ;
    - spare_c0_0_tielo_1 TIELOx1_ASAP7_75t_L + FIXED ( 55782 25110 ) FS ;
    - spare_g01_00_sdfh_1 SDFHx1_ASAP7_75t_L + FIXED ( 94500 24840 ) N ;
    - spare_g01_00_oai22_1 OAI22x1_ASAP7_75t_L + FIXED ( 95850 24840 ) N ;
    - spare_g01_00_nand2_1 NAND2x1_ASAP7_75t_L + FIXED ( 96390 24840 ) N ;
    - spare_g01_00_nand2_2 NAND2x1_ASAP7_75t_L + FIXED ( 96714 24840 ) N ;
    - spare_g01_00_nor2_1 NOR2x1_ASAP7_75t_L + FIXED ( 97038 24840 ) N ;
    - spare_g01_00_inv_1 INVx1_ASAP7_75t_L + FIXED ( 97362 24840 ) N ;
    - spare_g01_00_inv_3 INVx1_ASAP7_75t_L + FIXED ( 97524 24840 ) N ;
    - spare_g01_00_tiehi_1 TIEHIx1_ASAP7_75t_L + FIXED ( 97686 24840 ) N ;
    - spare_g01_00_xnor2_1 XNOR2x1_ASAP7_75t_L + FIXED ( 94500 25110 ) FS ;
    - spare_g01_00_xnor2_2 XNOR2x1_ASAP7_75t_L + FIXED ( 95148 25110 ) FS ;
    - spare_g01_00_aoi22_1 AOI22x1_ASAP7_75t_L + FIXED ( 95796 25110 ) FS ;
    - spare_g01_00_buf_1 BUFx4f_ASAP7_75t_L + FIXED ( 96336 25110 ) FS ;
    - spare_g01_00_nand2_3 NAND2x1_ASAP7_75t_L + FIXED ( 96768 25110 ) FS ;
    - spare_g01_00_nor2_2 NOR2x1_ASAP7_75t_L + FIXED ( 97092 25110 ) FS ;
    - spare_g01_00_inv_2 INVx1_ASAP7_75t_L + FIXED ( 97416 25110 ) FS ;
    - spare_g01_00_tielo_1 TIELOx1_ASAP7_75t_L + FIXED ( 97578 25110 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 18 ;
    - clk ( PIN clk ) ( u_west_reg CLK ) ( u_east_reg CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_west_reg SE ) ( u_east_reg SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_west_reg SI ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( u_west_reg D ) + USE SIGNAL ;
    - n_west ( u_west_reg QN ) ( u_west_inv A ) ( spare_g00_00_inv_1 A ) ( u_east_reg SI ) + USE SIGNAL ;
    - n_channel ( u_west_inv Y ) ( u_channel_nand A ) + USE SIGNAL ;
    - n_east ( u_channel_nand Y ) ( u_channel_buf A ) + USE SIGNAL ;
    - n_east_out ( u_channel_buf Y ) ( u_east_nor A ) ( u_east_nor B ) + USE SIGNAL ;
    - n_east_d ( u_east_nor Y ) ( u_east_reg D ) + USE SIGNAL ;
    - data_out ( PIN data_out ) ( u_east_reg QN ) + USE SIGNAL ;
    - eco_west_n ( spare_g00_00_inv_1 Y ) ( spare_g00_00_nand2_1 A ) + USE SIGNAL ;
    - eco_channel ( spare_g00_00_nand2_1 Y ) ( u_channel_nand B ) + USE SIGNAL ;
    - spare_g00_00_hi ( spare_g00_00_tiehi_1 H )
      ( spare_g00_00_nand2_1 B )
      ( spare_g00_00_nand2_2 A ) ( spare_g00_00_nand2_2 B )
      ( spare_g00_00_nand2_3 A ) ( spare_g00_00_nand2_3 B )
      ( spare_g00_00_aoi22_1 A1 ) ( spare_g00_00_aoi22_1 A2 ) ( spare_g00_00_aoi22_1 B1 ) ( spare_g00_00_aoi22_1 B2 ) + USE SIGNAL ;
    - spare_g00_00_lo ( spare_g00_00_tielo_1 L )
      ( spare_g00_00_sdfh_1 CLK ) ( spare_g00_00_sdfh_1 D ) ( spare_g00_00_sdfh_1 SE ) ( spare_g00_00_sdfh_1 SI )
      ( spare_g00_00_oai22_1 A1 ) ( spare_g00_00_oai22_1 A2 ) ( spare_g00_00_oai22_1 B1 ) ( spare_g00_00_oai22_1 B2 )
      ( spare_g00_00_nor2_1 A ) ( spare_g00_00_nor2_1 B )
      ( spare_g00_00_nor2_2 A ) ( spare_g00_00_nor2_2 B )
      ( spare_g00_00_xnor2_1 A ) ( spare_g00_00_xnor2_1 B )
      ( spare_g00_00_xnor2_2 A ) ( spare_g00_00_xnor2_2 B )
      ( spare_g00_00_inv_2 A )
      ( spare_g00_00_inv_3 A )
      ( spare_g00_00_buf_1 A ) + USE SIGNAL ;
    - spare_c0_0_hi ( spare_c0_0_tiehi_1 H )
      ( spare_c0_0_nand2_1 A ) ( spare_c0_0_nand2_1 B )
      ( spare_c0_0_nand2_2 A ) ( spare_c0_0_nand2_2 B )
      ( spare_c0_0_nand2_3 A ) ( spare_c0_0_nand2_3 B )
      ( spare_c0_0_aoi22_1 A1 ) ( spare_c0_0_aoi22_1 A2 ) ( spare_c0_0_aoi22_1 B1 ) ( spare_c0_0_aoi22_1 B2 ) + USE SIGNAL ;
    - spare_c0_0_lo ( spare_c0_0_tielo_1 L )
      ( spare_c0_0_sdfh_1 CLK ) ( spare_c0_0_sdfh_1 D ) ( spare_c0_0_sdfh_1 SE ) ( spare_c0_0_sdfh_1 SI )
      ( spare_c0_0_oai22_1 A1 ) ( spare_c0_0_oai22_1 A2 ) ( spare_c0_0_oai22_1 B1 ) ( spare_c0_0_oai22_1 B2 )
      ( spare_c0_0_nor2_1 A ) ( spare_c0_0_nor2_1 B )
      ( spare_c0_0_nor2_2 A ) ( spare_c0_0_nor2_2 B )
      ( spare_c0_0_xnor2_1 A ) ( spare_c0_0_xnor2_1 B )
      ( spare_c0_0_xnor2_2 A ) ( spare_c0_0_xnor2_2 B )
      ( spare_c0_0_inv_1 A )
      ( spare_c0_0_inv_2 A )
      ( spare_c0_0_inv_3 A )
      ( spare_c0_0_buf_1 A ) + USE SIGNAL ;
    - spare_g01_00_hi ( spare_g01_00_tiehi_1 H )
      ( spare_g01_00_nand2_1 A ) ( spare_g01_00_nand2_1 B )
      ( spare_g01_00_nand2_2 A ) ( spare_g01_00_nand2_2 B )
      ( spare_g01_00_nand2_3 A ) ( spare_g01_00_nand2_3 B )
      ( spare_g01_00_aoi22_1 A1 ) ( spare_g01_00_aoi22_1 A2 ) ( spare_g01_00_aoi22_1 B1 ) ( spare_g01_00_aoi22_1 B2 ) + USE SIGNAL ;
    - spare_g01_00_lo ( spare_g01_00_tielo_1 L )
      ( spare_g01_00_sdfh_1 CLK ) ( spare_g01_00_sdfh_1 D ) ( spare_g01_00_sdfh_1 SE ) ( spare_g01_00_sdfh_1 SI )
      ( spare_g01_00_oai22_1 A1 ) ( spare_g01_00_oai22_1 A2 ) ( spare_g01_00_oai22_1 B1 ) ( spare_g01_00_oai22_1 B2 )
      ( spare_g01_00_nor2_1 A ) ( spare_g01_00_nor2_1 B )
      ( spare_g01_00_nor2_2 A ) ( spare_g01_00_nor2_2 B )
      ( spare_g01_00_xnor2_1 A ) ( spare_g01_00_xnor2_1 B )
      ( spare_g01_00_xnor2_2 A ) ( spare_g01_00_xnor2_2 B )
      ( spare_g01_00_inv_1 A )
      ( spare_g01_00_inv_2 A )
      ( spare_g01_00_inv_3 A )
      ( spare_g01_00_buf_1 A ) + USE SIGNAL ;
END NETS
END DESIGN
