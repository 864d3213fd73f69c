* ==============================================================================
* pair_lvs_inverter.cdl : the smallest inverter cell, input and output exchanged
* ==============================================================================
.SUBCKT sg13g2_inv_1 Y A VDD VSS
MX1 A Y VSS VSS sg13_lv_nmos m=1 w=740.00n l=130.00n ng=1
MX0 A Y VDD VDD sg13_lv_pmos m=1 w=1.12u l=130.00n ng=1
.ENDS
