# ------------------------------------------------------------------------------
# trial_slot.changes : function-keeping trial change of the slot
# ------------------------------------------------------------------------------

# Clone of s2_immediate[13] on the spare flop of group 06
connect    spare_g06_flop/D           s2_immediate\[13\]$_DFF_PP0_/D
connect    spare_g06_flop/RESET_B     s2_immediate\[13\]$_DFF_PP0_/RESET_B

# Two of its four functional loads move to the clone
net        trial_clone_q
connect    spare_g06_flop/Q           trial_clone_q
connect    _32869_/B1                 trial_clone_q
connect    _32099_/A2                 trial_clone_q

# Inverter pair of group 16 ahead of one load of _06388_
net        trial_pair_middle
net        trial_pair_out
connect    spare_g16_inv_0/A          _25706_/Y
connect    spare_g16_inv_0/Y          trial_pair_middle
connect    spare_g16_inv_1/A          trial_pair_middle
connect    spare_g16_inv_1/Y          trial_pair_out
connect    _25708_/A2                 trial_pair_out
