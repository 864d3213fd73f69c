# ==============================================================================
# tap_cell.lef : a well tap master for the utilization cases
# ==============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO wide_tap
  CLASS CORE WELLTAP ;
  ORIGIN 0 0 ;
  SIZE 12.0 BY 3.78 ;
  SYMMETRY X Y ;
  SITE CoreSite ;
END wide_tap

END LIBRARY
