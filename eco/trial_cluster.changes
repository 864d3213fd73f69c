# ------------------------------------------------------------------------------
# trial_cluster.changes : function-keeping trial change of the cluster
# ------------------------------------------------------------------------------

# Clone of u_dispatch.input_bundle[156] on the spare flop of group 10
connect    spare_g10_flop/D           u_dispatch.input_bundle\[156\]$_DFF_PN0_/D
connect    spare_g10_flop/RESET_B     u_dispatch.input_bundle\[156\]$_DFF_PN0_/RESET_B

# Two of its three queue entry loads move to the clone
net        trial_clone_q
connect    spare_g10_flop/Q                                   trial_clone_q
connect    u_dispatch.g_entry\[0\].stored\[156\]$_DFF_PN0_/D  trial_clone_q
connect    u_dispatch.g_entry\[2\].stored\[156\]$_DFF_PN0_/D  trial_clone_q

# Inverter pair of group 4 ahead of one load of _15903_
net        trial_pair_middle
net        trial_pair_out
connect    spare_g04_inv_0/A                                  _15903_/Y
connect    spare_g04_inv_0/Y                                  trial_pair_middle
connect    spare_g04_inv_1/A                                  trial_pair_middle
connect    spare_g04_inv_1/Y                                  trial_pair_out
connect    _16010_/A1                                         trial_pair_out
