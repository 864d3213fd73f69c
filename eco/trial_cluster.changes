# ------------------------------------------------------------------------------
# trial_cluster.changes : function-keeping trial change of the cluster
# ------------------------------------------------------------------------------

# Clone of u_ring.dropped_count[10] on the spare flop of group 16
connect    spare_g16_flop/D                                  u_ring.dropped_count\[10\]$_DFFE_PN0P_/D
connect    spare_g16_flop/RESET_B                            u_ring.dropped_count\[10\]$_DFFE_PN0P_/RESET_B

# Two of its four functional loads move to the clone
net        trial_clone_q
connect    spare_g16_flop/Q                                  trial_clone_q
connect    _13197_/B                                         trial_clone_q
connect    _13171_/B                                         trial_clone_q

# Inverter pair of group 10 ahead of one load of _05368_
net        trial_pair_middle
net        trial_pair_out
connect    spare_g10_inv_0/A                                 _15900_/Y
connect    spare_g10_inv_0/Y                                 trial_pair_middle
connect    spare_g10_inv_1/A                                 trial_pair_middle
connect    spare_g10_inv_1/Y                                 trial_pair_out
connect    _16014_/A1                                        trial_pair_out
