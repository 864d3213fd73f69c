# ==============================================================================
# spares_small.def : a small routed slot with one spare group
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aplite_slot ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400320 400680 ) ;
COMPONENTS 27 ;
    - u_clk_root sg13g2_buf_8 + PLACED ( 4800 3780 ) FS ;
    - u_clk_leaf0 sg13g2_buf_4 + PLACED ( 40320 56700 ) FS ;
    - u_clk_leaf1 sg13g2_buf_4 + PLACED ( 100800 56700 ) FS ;
    - u_clk_gate sg13g2_slgcp_1 + PLACED ( 120000 94500 ) FS ;
    - u_ring_buf sg13g2_buf_2 + PLACED ( 4800 120960 ) N ;
    - u_reg0 sg13g2_sdfrbpq_1 + PLACED ( 40320 64260 ) FS ;
    - u_reg1 sg13g2_sdfrbpq_1 + PLACED ( 40320 68040 ) N ;
    - u_reg2 sg13g2_sdfrbpq_1 + PLACED ( 100800 68040 ) N ;
    - u_reg3 sg13g2_sdfrbpq_1 + PLACED ( 100800 71820 ) FS ;
    - u_reg4 sg13g2_sdfrbpq_1 + PLACED ( 100800 75600 ) N ;
    - u_reg5 sg13g2_sdfrbpq_1 + PLACED ( 100800 79380 ) FS ;
    - u_reg6 sg13g2_sdfrbpq_1 + PLACED ( 100800 83160 ) N ;
    - u_reg7 sg13g2_sdfrbpq_1 + PLACED ( 100800 86940 ) FS ;
    - u_reg8 sg13g2_sdfrbpq_1 + PLACED ( 100800 90720 ) N ;
    - u_reg9 sg13g2_sdfrbpq_1 + PLACED ( 100800 94500 ) FS ;
    - u_reg10 sg13g2_sdfrbpq_1 + PLACED ( 120000 98280 ) N ;
    - u_ring_reg sg13g2_sdfrbpq_1 + PLACED ( 4800 124740 ) FS ;
    - u_logic0 sg13g2_nand2_1 + PLACED ( 60000 71820 ) FS ;
    - u_logic1 sg13g2_inv_2 + PLACED ( 62400 71820 ) FS ;
    - spare_g00_flop sg13g2_sdfrbpq_1 + FIXED ( 60000 60480 ) N ;
    - spare_g00_nand2_0 sg13g2_nand2_1 + FIXED ( 77280 60480 ) N ;
    - spare_g00_inv_0 sg13g2_inv_2 + FIXED ( 79200 60480 ) N ;
    - spare_g00_inv_1 sg13g2_inv_2 + FIXED ( 81120 60480 ) N ;
    - spare_g00_buf sg13g2_buf_4 + FIXED ( 83040 60480 ) N ;
    - spare_g00_diode sg13g2_antennanp + FIXED ( 60000 64260 ) FS ;
    - spare_g00_tiehi sg13g2_tiehi + FIXED ( 61440 64260 ) FS ;
    - spare_g00_tielo_0 sg13g2_tielo + FIXED ( 63360 64260 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 4800 360 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 5760 360 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 6720 360 ) N ;
END PINS
NETS 14 ;
    - clk ( PIN clk ) ( u_clk_root A ) + USE CLOCK ;
    - clk_root ( u_clk_root X ) ( u_clk_leaf0 A ) ( u_clk_leaf1 A ) ( u_clk_gate CLK ) + USE CLOCK ;
    - clknet_leaf_0 ( u_clk_leaf0 X ) ( u_reg0 CLK ) ( u_reg1 CLK ) ( spare_g00_flop CLK ) + USE CLOCK ;
    - clknet_leaf_1 ( u_clk_leaf1 X ) ( u_reg2 CLK ) ( u_reg3 CLK ) ( u_reg4 CLK ) ( u_reg5 CLK ) ( u_reg6 CLK ) ( u_reg7 CLK ) ( u_reg8 CLK ) ( u_reg9 CLK ) + USE CLOCK ;
    - clknet_gated ( u_clk_gate GCLK ) ( u_reg10 CLK ) + USE CLOCK ;
    - ring_clk ( PIN ring_clk ) ( u_ring_buf A ) + USE CLOCK ;
    - ring_leaf ( u_ring_buf X ) ( u_ring_reg CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_clk_gate SCE ) + USE SIGNAL ;
    - reg0_q ( u_reg0 Q ) ( u_logic0 A ) + USE SIGNAL ;
    - reg1_q ( u_reg1 Q ) ( u_logic0 B ) + USE SIGNAL ;
    - enable ( u_logic0 Y ) ( u_logic1 A ) ( u_clk_gate GATE ) + USE SIGNAL ;
    - data ( u_logic1 Y ) ( u_reg0 D ) ( u_reg1 D ) + USE SIGNAL ;
    - spare_g00_tie_high ( spare_g00_tiehi L_HI ) ( spare_g00_flop RESET_B ) + USE SIGNAL ;
    - spare_g00_tie_low_0 ( spare_g00_tielo_0 L_LO ) ( spare_g00_flop SCD ) ( spare_g00_flop D ) ( spare_g00_flop SCE ) ( spare_g00_nand2_0 A ) ( spare_g00_nand2_0 B ) ( spare_g00_inv_0 A ) ( spare_g00_inv_1 A ) ( spare_g00_buf A ) + USE SIGNAL ;
END NETS
END DESIGN
