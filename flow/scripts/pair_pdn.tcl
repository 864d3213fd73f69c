# ------------------------------------------------------------------------------
# pair_pdn.tcl : test top grid, supply pins on TopMetal2
# ------------------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, strip stripes and east-west straps
# TopMetal2 stands in for the chip's straps, which cross the clusters'
# TopMetal1 pins. The cells in the strips hang from one TopMetal1 pair in
# each strip; the pitch is the distance from the west strip to the east one,
# so no such stripe falls on a cluster.
set strip [expr {$::env(STRIP_SITES) * $::env(SITE_WIDTH)}]
set cluster_width [expr {[[[ord::get_db] findMaster $::env(CLUSTER_MASTER)] getWidth] \
  / double([[ord::get_db_block] getDbUnitsPerMicron])}]
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe  -grid top -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid top -layer TopMetal1 -width 4.00 -spacing 8.00 \
  -pitch [expr {$strip + $cluster_width}] -offset 10.00
add_pdn_stripe  -grid top -layer TopMetal2 -width 6.00 -pitch 100.80 -offset 50.40
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Cluster pins
define_pdn_grid -name cluster -macro -cells $::env(CLUSTER_MASTER) -halo 0.0
add_pdn_connect -grid cluster -layers {TopMetal1 TopMetal2}
