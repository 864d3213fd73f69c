# ==============================================================================
# cluster_small.def : a small placed cluster that meets every floorplan target
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aplite_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1224960 3674160 ) ;
ROW ROW_272 CoreSite 0 1028160 N DO 500 BY 1 STEP 480 0 ;
ROW ROW_273 CoreSite 0 1031940 FS DO 500 BY 1 STEP 480 0 ;
ROW ROW_274 CoreSite 0 1035720 N DO 500 BY 1 STEP 480 0 ;
ROW ROW_275 CoreSite 0 1039500 FS DO 500 BY 1 STEP 480 0 ;
COMPONENTS 19 ;
    - u_slot0 aplite_slot + FIXED ( 0 2661120 ) N ;
    - u_slot1 aplite_slot + FIXED ( 632160 2661120 ) FN ;
    - u_slot2 aplite_slot + FIXED ( 0 0 ) FS ;
    - u_slot3 aplite_slot + FIXED ( 632160 0 ) S ;
    - u_bank0.u_sram_hi.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 261120 2475850 ) N ;
    - u_bank0.u_sram_lo.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 261120 2252880 ) FS ;
    - u_bank1.u_sram_hi.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 261120 2078950 ) N ;
    - u_bank1.u_sram_lo.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 261120 1855980 ) FS ;
    - u_bank2.u_sram_hi.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 261120 1682050 ) N ;
    - u_bank2.u_sram_lo.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 261120 1459080 ) FS ;
    - u_bank3.u_sram_hi.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 261120 1285150 ) N ;
    - u_bank3.u_sram_lo.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 261120 1062180 ) FS ;
    - u_core0 sg13g2_sdfrbpq_1 + PLACED ( 960 1028160 ) N ;
    - u_core1 sg13g2_sdfrbpq_1 + PLACED ( 960 1031940 ) FS ;
    - u_core2 sg13g2_sdfrbpq_1 + PLACED ( 960 1035720 ) N ;
    - u_core3 sg13g2_sdfrbpq_1 + PLACED ( 960 1039500 ) FS ;
    - u_ring0 sg13g2_sdfrbpq_1 + PLACED ( 24000 1028160 ) N ;
    - u_tie sg13g2_tielo + PLACED ( 24000 1031940 ) FS ;
END COMPONENTS
PINS 60 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1500 -1837080 ) ( 1500 1837080 )
        + FIXED ( 25200 1837080 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1500 -1837080 ) ( 1500 1837080 )
        + FIXED ( 75600 1837080 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1040000 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1050000 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1060000 ) N ;
    - ring_rst_n + NET ring_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1070000 ) N ;
    - op_valid + NET op_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1080000 ) N ;
    - op_ready + NET op_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1090000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1100000 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1110000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1120000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1130000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1140000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1150000 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1160000 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1170000 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1180000 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1190000 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1200000 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1210000 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1220000 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1230000 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1240000 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1250000 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1260000 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1270000 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1280000 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1290000 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1300000 ) N ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1310000 ) N ;
    - scan_in[20] + NET scan_in[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1320000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1330000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1340000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1350000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1360000 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1370000 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1380000 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1390000 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1400000 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1410000 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1420000 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1430000 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1440000 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1450000 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1460000 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1470000 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1480000 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1490000 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1500000 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1510000 ) N ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1520000 ) N ;
    - scan_out[20] + NET scan_out[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 100 1530000 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 1224860 2000000 ) N ;
    - res_ready + NET res_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -140 ) ( 100 140 )
        + FIXED ( 1224860 2010000 ) N ;
    - casc_in_valid + NET casc_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 594240 3673800 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 594720 3673800 ) N ;
    - casc_out_valid + NET casc_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 594240 360 ) N ;
    - ring_out_valid + NET ring_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 594720 360 ) N ;
END PINS
BLOCKAGES 12 ;
    - PLACEMENT + SOFT + COMPONENT u_slot0 RECT ( -2000 2659120 ) ( 594320 3676160 ) ;
    - PLACEMENT + SOFT + COMPONENT u_slot1 RECT ( 630160 2659120 ) ( 1226480 3676160 ) ;
    - PLACEMENT + SOFT + COMPONENT u_slot2 RECT ( -2000 -2000 ) ( 594320 1015040 ) ;
    - PLACEMENT + SOFT + COMPONENT u_slot3 RECT ( 630160 -2000 ) ( 1226480 1015040 ) ;
    - PLACEMENT + SOFT + COMPONENT u_bank0.u_sram_hi.u_macro RECT ( 259120 2473850 ) ( 965950 2614820 ) ;
    - PLACEMENT + SOFT + COMPONENT u_bank0.u_sram_lo.u_macro RECT ( 259120 2250880 ) ( 965950 2391850 ) ;
    - PLACEMENT + SOFT + COMPONENT u_bank1.u_sram_hi.u_macro RECT ( 259120 2076950 ) ( 965950 2217920 ) ;
    - PLACEMENT + SOFT + COMPONENT u_bank1.u_sram_lo.u_macro RECT ( 259120 1853980 ) ( 965950 1994950 ) ;
    - PLACEMENT + SOFT + COMPONENT u_bank2.u_sram_hi.u_macro RECT ( 259120 1680050 ) ( 965950 1821020 ) ;
    - PLACEMENT + SOFT + COMPONENT u_bank2.u_sram_lo.u_macro RECT ( 259120 1457080 ) ( 965950 1598050 ) ;
    - PLACEMENT + SOFT + COMPONENT u_bank3.u_sram_hi.u_macro RECT ( 259120 1283150 ) ( 965950 1424120 ) ;
    - PLACEMENT + SOFT + COMPONENT u_bank3.u_sram_lo.u_macro RECT ( 259120 1060180 ) ( 965950 1201150 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 1031940 ) ( 240000 1031940 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 1039500 ) ( 240000 1039500 )
      NEW TopMetal1 3000 + SHAPE STRIPE ( 25200 0 ) ( 25200 3674160 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 1028160 ) ( 240000 1028160 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 1035720 ) ( 240000 1035720 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 1043280 ) ( 240000 1043280 )
      NEW TopMetal1 3000 + SHAPE STRIPE ( 75600 0 ) ( 75600 3674160 ) ;
END SPECIALNETS
NETS 58 ;
    - core_clk ( PIN core_clk ) ( u_core0 CLK ) ( u_core1 CLK ) ( u_core2 CLK ) ( u_core3 CLK ) ( u_slot0 clk ) ( u_slot1 clk ) ( u_slot2 clk ) ( u_slot3 clk ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( u_ring0 CLK ) + USE SIGNAL ;
    - core_rst_n ( PIN core_rst_n ) ( u_core0 RESET_B ) ( u_core1 RESET_B ) ( u_core2 RESET_B ) ( u_core3 RESET_B ) + USE SIGNAL ;
    - ring_rst_n ( PIN ring_rst_n ) ( u_ring0 RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_core0 SCE ) ( u_core1 SCE ) ( u_core2 SCE ) ( u_core3 SCE ) ( u_ring0 SCE ) ( u_slot0 scan_en ) ( u_slot1 scan_en ) ( u_slot2 scan_en ) ( u_slot3 scan_en ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( u_slot0 test_mode ) ( u_slot1 test_mode ) ( u_slot2 test_mode ) ( u_slot3 test_mode ) + USE SIGNAL ;
    - zero ( u_tie L_LO ) ( u_core0 D ) ( u_core1 D ) ( u_core2 D ) ( u_core3 D ) ( u_ring0 D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_slot0 scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( u_slot0 scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_slot0 scan_in[1] ) + USE SIGNAL ;
    - scan_out[1] ( u_slot0 scan_out[1] ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_slot0 scan_in[2] ) + USE SIGNAL ;
    - scan_out[2] ( u_slot0 scan_out[2] ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_slot0 scan_in[3] ) + USE SIGNAL ;
    - scan_out[3] ( u_slot0 scan_out[3] ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_slot1 scan_in[0] ) + USE SIGNAL ;
    - scan_out[4] ( u_slot1 scan_out[0] ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_slot1 scan_in[1] ) + USE SIGNAL ;
    - scan_out[5] ( u_slot1 scan_out[1] ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_slot1 scan_in[2] ) + USE SIGNAL ;
    - scan_out[6] ( u_slot1 scan_out[2] ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_slot1 scan_in[3] ) + USE SIGNAL ;
    - scan_out[7] ( u_slot1 scan_out[3] ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_slot2 scan_in[0] ) + USE SIGNAL ;
    - scan_out[8] ( u_slot2 scan_out[0] ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_slot2 scan_in[1] ) + USE SIGNAL ;
    - scan_out[9] ( u_slot2 scan_out[1] ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_slot2 scan_in[2] ) + USE SIGNAL ;
    - scan_out[10] ( u_slot2 scan_out[2] ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_slot2 scan_in[3] ) + USE SIGNAL ;
    - scan_out[11] ( u_slot2 scan_out[3] ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_slot3 scan_in[0] ) + USE SIGNAL ;
    - scan_out[12] ( u_slot3 scan_out[0] ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_slot3 scan_in[1] ) + USE SIGNAL ;
    - scan_out[13] ( u_slot3 scan_out[1] ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_slot3 scan_in[2] ) + USE SIGNAL ;
    - scan_out[14] ( u_slot3 scan_out[2] ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_slot3 scan_in[3] ) + USE SIGNAL ;
    - scan_out[15] ( u_slot3 scan_out[3] ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) ( u_core0 SCD ) + USE SIGNAL ;
    - scan_out[16] ( u_core0 Q ) ( PIN scan_out[16] ) + USE SIGNAL ;
    - scan_in[17] ( PIN scan_in[17] ) ( u_core1 SCD ) + USE SIGNAL ;
    - scan_out[17] ( u_core1 Q ) ( PIN scan_out[17] ) + USE SIGNAL ;
    - scan_in[18] ( PIN scan_in[18] ) ( u_core2 SCD ) + USE SIGNAL ;
    - scan_out[18] ( u_core2 Q ) ( PIN scan_out[18] ) + USE SIGNAL ;
    - scan_in[19] ( PIN scan_in[19] ) ( u_core3 SCD ) + USE SIGNAL ;
    - scan_out[19] ( u_core3 Q ) ( PIN scan_out[19] ) + USE SIGNAL ;
    - scan_in[20] ( PIN scan_in[20] ) ( u_ring0 SCD ) + USE SIGNAL ;
    - scan_out[20] ( u_ring0 Q ) ( PIN scan_out[20] ) + USE SIGNAL ;
    - op_valid ( PIN op_valid ) + USE SIGNAL ;
    - op_ready ( PIN op_ready ) + USE SIGNAL ;
    - res_valid ( PIN res_valid ) + USE SIGNAL ;
    - res_ready ( PIN res_ready ) + USE SIGNAL ;
    - casc_in_valid ( PIN casc_in_valid ) + USE SIGNAL ;
    - casc_out_valid ( PIN casc_out_valid ) + USE SIGNAL ;
    - ring_in_valid ( PIN ring_in_valid ) + USE SIGNAL ;
    - ring_out_valid ( PIN ring_out_valid ) + USE SIGNAL ;
END NETS
END DESIGN
