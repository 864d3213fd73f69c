# ------------------------------------------------------------------------------
# pdn_cluster.tcl : cluster power grid, supply pins on TopMetal1
# ------------------------------------------------------------------------------

# Supply nets
# The SRAM array supply joins VDD; the macros have no separate array rail.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and north-south stripes
# TopMetal1 runs over the whole cluster; its stripes are the cluster's
# supply pins and cross both the slots' Metal5 pins and the SRAM stripes.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid top -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid top -layer TopMetal1 -width 3.00 -pitch 50.40 -offset 25.20
add_pdn_connect -grid top -layers {Metal1 TopMetal1}

# SRAM stripes
# East-west Metal5 over each macro crosses its Metal4 supply pins.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) -halo 1.0
add_pdn_stripe  -grid sram -layer Metal5 -width 2.00 -pitch 11.34 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Slot pins
define_pdn_grid -name slot -macro -cells $::env(SLOT_MASTER) -halo 0.0
add_pdn_connect -grid slot -layers {Metal5 TopMetal1}
