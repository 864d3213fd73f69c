# ------------------------------------------------------------------------------
# post_route.tcl : timing and limit repair on the routed layout
# ------------------------------------------------------------------------------
# The last misses are repaired on extracted parasitics, and the changed nets
# routed again. The setup margin stands for the sign-off extraction's larger
# wire capacitance (max RC), which the flow's nominal rules leave out.
repair_routed_timing \
  -setup_margin $::env(ROUTED_SETUP_MARGIN) \
  -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -design_args [list -cap_margin $::env(ROUTED_LIMIT_MARGIN) -slew_margin $::env(ROUTED_LIMIT_MARGIN)] \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
