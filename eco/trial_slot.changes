# ------------------------------------------------------------------------------
# trial_slot.changes : function-keeping trial change of the slot
# ------------------------------------------------------------------------------

# Clone of u_mac.s5_replace on the spare flop of group 14
connect    spare_g14_flop/D           u_mac.s5_replace$_DFF_PP0_/D
connect    spare_g14_flop/RESET_B     u_mac.s5_replace$_DFF_PP0_/RESET_B

# Two of its four functional loads move to the clone
net        trial_clone_q
connect    spare_g14_flop/Q           trial_clone_q
connect    _22271_/A1                 trial_clone_q
connect    _22267_/A1                 trial_clone_q

# Inverter pair of group 14 ahead of one load of _24149_
net        trial_pair_middle
net        trial_pair_out
connect    spare_g14_inv_0/A          _24149_/Y
connect    spare_g14_inv_0/Y          trial_pair_middle
connect    spare_g14_inv_1/A          trial_pair_middle
connect    spare_g14_inv_1/Y          trial_pair_out
connect    _24153_/B                  trial_pair_out
