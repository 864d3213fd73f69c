# ------------------------------------------------------------------------------
# pdn_slot.tcl : slot power grid, supply pins on Metal5
# ------------------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps and pin stripes
# The slot routes signals up to Metal4 only, so the Metal4 straps are kept
# narrow; the east-west Metal5 stripes are the supply pins that the cluster's
# TopMetal1 stripes cross.
define_pdn_grid -name slot -voltage_domains CORE -pins Metal5
add_pdn_stripe  -grid slot -layer Metal1 -width 0.44 -followpins
add_pdn_stripe  -grid slot -layer Metal4 -width 1.00 -pitch 30.72 -offset 15.36
add_pdn_stripe  -grid slot -layer Metal5 -width 6.00 -pitch 60.48 -offset 30.24
add_pdn_connect -grid slot -layers {Metal1 Metal4}
add_pdn_connect -grid slot -layers {Metal4 Metal5}
