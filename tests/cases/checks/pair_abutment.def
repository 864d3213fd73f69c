# ==============================================================================
# pair_abutment.def : two small abutted blocks, a port on one, a wired net
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_pair ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 3 ;
    - u_north small_cluster + FIXED ( 0 20000 ) N ;
    - u_south small_cluster + FIXED ( 0 0 ) N ;
    - buffer sg13g2_buf_4 + PLACED ( 30000 10000 ) N ;
END COMPONENTS
PINS 2 ;
    - casc_in + NET casc_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 200 )
        + FIXED ( 10000 39800 ) N ;
    - op_valid + NET op_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + FIXED ( 39800 10000 ) W ;
END PINS
NETS 3 ;
    - casc_in ( PIN casc_in ) ( u_north casc_in ) + USE SIGNAL ;
    - edge ( u_south casc_in ) ( u_north casc_out ) + USE SIGNAL ;
    - wired ( PIN op_valid ) ( buffer A )
      + ROUTED Metal2 ( 39800 10100 ) ( 30100 * ) ;
END NETS
END DESIGN
