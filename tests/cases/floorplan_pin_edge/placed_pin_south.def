# placed_pin_south.def : the same layout, one north pin moved south
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pcc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 283122 202230 ) ;
ROW ROW_0 asap7sc7p5t 1080 170000 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 170270 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 170540 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 170810 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 171080 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 171350 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 171620 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 171890 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 172160 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 172430 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 172700 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 172970 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 173240 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 173510 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 173780 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 174050 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 174320 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 174590 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 174860 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 175130 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 175400 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 175670 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 175940 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 176210 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 176480 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 176750 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 177020 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 177290 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 177560 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 177830 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 178100 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 178370 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 178640 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 178910 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 179180 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 179450 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 179720 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 179990 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 180260 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 180530 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 180800 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 181070 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 181340 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 181610 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 181880 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1080 182150 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1080 182420 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1080 182690 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1080 182960 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1080 183230 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1080 183500 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1080 183770 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1080 184040 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1080 184310 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1080 184580 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1080 184850 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1080 185120 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1080 185390 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1080 185660 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1080 185930 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1080 186200 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1080 186470 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1080 186740 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1080 187010 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 1080 187280 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 1080 187550 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 1080 187820 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 1080 188090 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 1080 188360 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 1080 188630 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 1080 188900 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 1080 189170 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 1080 189440 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 1080 189710 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 1080 189980 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 1080 190250 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 1080 190520 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 1080 190790 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 1080 191060 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 1080 191330 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 1080 191600 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 1080 191870 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 1080 192140 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 1080 192410 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 1080 192680 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 1080 192950 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 1080 193220 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 1080 193490 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 1080 193760 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 1080 194030 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 1080 194300 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 1080 194570 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 1080 194840 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 1080 195110 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 1080 195380 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 1080 195650 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 1080 195920 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 1080 196190 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 1080 196460 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 1080 196730 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 1080 197000 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 1080 197270 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 1080 197540 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 1080 197810 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 1080 198080 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 1080 198350 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 1080 198620 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 1080 198890 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 1080 199160 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 1080 199430 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 1080 199700 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 1080 199970 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 1080 200240 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 1080 200510 FS DO 5203 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 1080 200780 N DO 5203 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 12000 1080 FS DO 1111 BY 1 STEP 54 0 ;
COMPONENTS 25 ;
    - u_tag_pipe.u_tag_way0.u_ram fakeram7_2048x39 + FIXED ( 78894 1088 ) S ;
    - u_tag_pipe.u_tag_way1.u_ram fakeram7_2048x39 + FIXED ( 115236 1088 ) FS ;
    - u_tag_pipe.u_tag_way2.u_ram fakeram7_2048x39 + FIXED ( 147582 1088 ) S ;
    - u_tag_pipe.u_tag_way3.u_ram fakeram7_2048x39 + FIXED ( 183870 1088 ) FS ;
    - u_fill_engine.u_fill.u_ram fakeram7_64x256 + FIXED ( 248778 120912 ) N ;
    - u_wb.u_wb_hi.u_ram fakeram7_64x256 + FIXED ( 248778 70128 ) N ;
    - u_wb.u_wb_lo.u_ram fakeram7_64x256 + FIXED ( 248778 19296 ) N ;
    - u_drain.u_log.u_ram fakeram7_256x32 + FIXED ( 1080 1104 ) FN ;
    - u_core.flop\[0\]\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 20000 180000 ) N ;
    - u_core.flop\[0\]\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 25000 180000 ) N ;
    - u_core.flop\[1\]\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 45000 180000 ) N ;
    - u_core.flop\[1\]\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 50000 180000 ) N ;
    - u_core.flop\[2\]\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 70000 180000 ) N ;
    - u_core.flop\[2\]\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 75000 180000 ) N ;
    - u_core.flop\[3\]\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 95000 180000 ) N ;
    - u_core.flop\[3\]\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 100000 180000 ) N ;
    - u_core.flop\[4\]\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 120000 180000 ) N ;
    - u_core.flop\[4\]\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 125000 180000 ) N ;
    - u_core.flop\[5\]\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 145000 180000 ) N ;
    - u_core.flop\[5\]\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 150000 180000 ) N ;
    - u_core.flop\[6\]\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 170000 180000 ) N ;
    - u_core.flop\[6\]\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 175000 180000 ) N ;
    - u_core.flop\[7\]\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 195000 180000 ) N ;
    - u_core.flop\[7\]\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 200000 180000 ) N ;
    - u_core.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 60000 185000 ) N ;
END COMPONENTS
PINS 26 ;
    - host_req_valid + NET host_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 10000 202230 ) S ;
    - host_req_data[0] + NET host_req_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -150 ) ( 12 150 )
        + FIXED ( 60000 202230 ) S ;
    - host_req_data[1] + NET host_req_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 250000 0 ) N ;
    - dram_req_valid + NET dram_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -150 ) ( 12 150 )
        + FIXED ( 160000 202230 ) S ;
    - media_req_valid + NET media_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 210000 202230 ) S ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 20000 0 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -150 ) ( 12 150 )
        + FIXED ( 21000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 22000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -150 ) ( 12 150 )
        + FIXED ( 23000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 24000 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -150 ) ( 12 150 )
        + FIXED ( 25000 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 26000 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -150 ) ( 12 150 )
        + FIXED ( 27000 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 28000 0 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -150 ) ( 12 150 )
        + FIXED ( 29000 0 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 30000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -150 ) ( 12 150 )
        + FIXED ( 31000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 32000 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -150 ) ( 12 150 )
        + FIXED ( 33000 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 34000 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -150 ) ( 12 150 )
        + FIXED ( 35000 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 36000 0 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -150 ) ( 12 150 )
        + FIXED ( 37000 0 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 38000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -800 ) ( 800 800 )
        + FIXED ( 100000 100000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -800 ) ( 800 800 )
        + FIXED ( 100000 100000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 100000 ) ( 283000 100000 )
      NEW M9 1600 + SHAPE STRIPE ( 100000 0 ) ( 100000 202000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 100000 ) ( 283000 100000 )
      NEW M9 1600 + SHAPE STRIPE ( 100000 0 ) ( 100000 202000 ) ;
END SPECIALNETS
NETS 25 ;
    - scan_en ( PIN scan_en ) ( u_core.flop\[0\]\[0\] SE ) ( u_core.flop\[0\]\[1\] SE ) ( u_core.flop\[1\]\[0\] SE ) ( u_core.flop\[1\]\[1\] SE ) ( u_core.flop\[2\]\[0\] SE ) ( u_core.flop\[2\]\[1\] SE ) ( u_core.flop\[3\]\[0\] SE ) ( u_core.flop\[3\]\[1\] SE ) ( u_core.flop\[4\]\[0\] SE ) ( u_core.flop\[4\]\[1\] SE ) ( u_core.flop\[5\]\[0\] SE ) ( u_core.flop\[5\]\[1\] SE ) ( u_core.flop\[6\]\[0\] SE ) ( u_core.flop\[6\]\[1\] SE ) ( u_core.flop\[7\]\[0\] SE ) ( u_core.flop\[7\]\[1\] SE ) ( u_core.u_gate.u_icg SE ) ;
    - scan_in\[0\] ( PIN scan_in[0] ) ( u_core.flop\[0\]\[0\] SI ) ;
    - chain_0_0 ( u_core.flop\[0\]\[0\] QN ) ( u_core.flop\[0\]\[1\] SI ) ;
    - scan_out\[0\] ( u_core.flop\[0\]\[1\] QN ) ( PIN scan_out[0] ) ;
    - scan_in\[1\] ( PIN scan_in[1] ) ( u_core.flop\[1\]\[0\] SI ) ;
    - chain_1_0 ( u_core.flop\[1\]\[0\] QN ) ( u_core.flop\[1\]\[1\] SI ) ;
    - scan_out\[1\] ( u_core.flop\[1\]\[1\] QN ) ( PIN scan_out[1] ) ;
    - scan_in\[2\] ( PIN scan_in[2] ) ( u_core.flop\[2\]\[0\] SI ) ;
    - chain_2_0 ( u_core.flop\[2\]\[0\] QN ) ( u_core.flop\[2\]\[1\] SI ) ;
    - scan_out\[2\] ( u_core.flop\[2\]\[1\] QN ) ( PIN scan_out[2] ) ;
    - scan_in\[3\] ( PIN scan_in[3] ) ( u_core.flop\[3\]\[0\] SI ) ;
    - chain_3_0 ( u_core.flop\[3\]\[0\] QN ) ( u_core.flop\[3\]\[1\] SI ) ;
    - scan_out\[3\] ( u_core.flop\[3\]\[1\] QN ) ( PIN scan_out[3] ) ;
    - scan_in\[4\] ( PIN scan_in[4] ) ( u_core.flop\[4\]\[0\] SI ) ;
    - chain_4_0 ( u_core.flop\[4\]\[0\] QN ) ( u_core.flop\[4\]\[1\] SI ) ;
    - scan_out\[4\] ( u_core.flop\[4\]\[1\] QN ) ( PIN scan_out[4] ) ;
    - scan_in\[5\] ( PIN scan_in[5] ) ( u_core.flop\[5\]\[0\] SI ) ;
    - chain_5_0 ( u_core.flop\[5\]\[0\] QN ) ( u_core.flop\[5\]\[1\] SI ) ;
    - scan_out\[5\] ( u_core.flop\[5\]\[1\] QN ) ( PIN scan_out[5] ) ;
    - scan_in\[6\] ( PIN scan_in[6] ) ( u_core.flop\[6\]\[0\] SI ) ;
    - chain_6_0 ( u_core.flop\[6\]\[0\] QN ) ( u_core.flop\[6\]\[1\] SI ) ;
    - scan_out\[6\] ( u_core.flop\[6\]\[1\] QN ) ( PIN scan_out[6] ) ;
    - scan_in\[7\] ( PIN scan_in[7] ) ( u_core.flop\[7\]\[0\] SI ) ;
    - chain_7_0 ( u_core.flop\[7\]\[0\] QN ) ( u_core.flop\[7\]\[1\] SI ) ;
    - scan_out\[7\] ( u_core.flop\[7\]\[1\] QN ) ( PIN scan_out[7] ) ;
END NETS
END DESIGN
