# ==============================================================================
# slot_small.def : a small placed slot that meets every floorplan target
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aplite_slot ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 592320 1013040 ) ;
ROW ROW_0 CoreSite 0 0 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 11340 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 0 15120 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 0 18900 FS DO 100 BY 1 STEP 480 0 ;
TRACKS X 480 DO 99 STEP 480 LAYER Metal1 ;
TRACKS Y 420 DO 54 STEP 420 LAYER Metal1 ;
COMPONENTS 7 ;
    - u_flop0 sg13g2_sdfrbpq_1 + PLACED ( 960 3780 ) FS ;
    - u_flop1 sg13g2_sdfrbpq_1 + PLACED ( 960 7560 ) N ;
    - u_flop2 sg13g2_sdfrbpq_1 + PLACED ( 960 11340 ) FS ;
    - u_flop3 sg13g2_sdfrbpq_1 + PLACED ( 960 15120 ) N ;
    - u_flop4 sg13g2_sdfrbpq_1 + PLACED ( 24000 7560 ) N ;
    - u_buffer sg13g2_buf_1 + PLACED ( 24000 3780 ) FS ;
    - u_tie sg13g2_tielo + PLACED ( 24000 11340 ) FS ;
END COMPONENTS
PINS 14 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal5 ( -24000 -1000 ) ( 24000 1000 )
        + FIXED ( 24000 11340 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 4800 360 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 5760 360 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 6720 360 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 7680 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 8640 360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 9600 360 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 10560 360 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 11520 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 12480 360 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 13440 360 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 14400 360 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 15360 360 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER Metal5 ( -24000 -1000 ) ( 24000 1000 )
        + FIXED ( 24000 18900 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 48000 3780 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 11340 ) ( 48000 11340 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 18900 ) ( 48000 18900 )
      NEW Metal5 2000 + SHAPE STRIPE ( 0 11340 ) ( 48000 11340 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 0 ) ( 48000 0 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 7560 ) ( 48000 7560 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 15120 ) ( 48000 15120 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 22680 ) ( 48000 22680 )
      NEW Metal5 2000 + SHAPE STRIPE ( 0 18900 ) ( 48000 18900 ) ;
END SPECIALNETS
NETS 15 ;
    - clk ( PIN clk ) ( u_flop0 CLK ) ( u_flop1 CLK ) ( u_flop2 CLK ) ( u_flop3 CLK ) ( u_flop4 CLK ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_flop0 RESET_B ) ( u_flop1 RESET_B ) ( u_flop2 RESET_B ) ( u_flop3 RESET_B ) ( u_flop4 RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_flop0 SCE ) ( u_flop1 SCE ) ( u_flop2 SCE ) ( u_flop3 SCE ) ( u_flop4 SCE ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) + USE SIGNAL ;
    - zero ( u_tie L_LO ) ( u_flop0 D ) ( u_flop1 D ) ( u_flop2 D ) ( u_flop3 D ) ( u_flop4 D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop0 SCD ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_flop1 SCD ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_flop2 SCD ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_flop3 SCD ) + USE SIGNAL ;
    - flop0_q ( u_flop0 Q ) ( u_buffer A ) + USE SIGNAL ;
    - flop0_buffered ( u_buffer X ) ( u_flop4 SCD ) + USE SIGNAL ;
    - scan_out[0] ( u_flop4 Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_out[1] ( u_flop1 Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_out[2] ( u_flop2 Q ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_out[3] ( u_flop3 Q ) ( PIN scan_out[3] ) + USE SIGNAL ;
END NETS
END DESIGN
