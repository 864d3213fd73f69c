# ------------------------------------------------------------------------------
# pins_cluster.tcl : cluster ports by edge
# ------------------------------------------------------------------------------
source $::env(FLOW_SCRIPTS)/pin_rows.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {[$die dy] / double($dbu)}]
set slot_master [[ord::get_db] findMaster $::env(SLOT_MASTER)]
set slot_width [expr {[$slot_master getWidth] / double($dbu)}]
set slot_height [expr {[$slot_master getHeight] / double($dbu)}]

# ------------------------------------------------------------------------------
# Cascade and ring
# ------------------------------------------------------------------------------
# Inputs on the north edge and outputs on the south edge share their x
# offsets and layer bit for bit, so that a copy placed to the south connects
# by abutment. They fill the centre channel at the Metal4 track pitch.
set track 0.48
set channel_start [expr {ceil(($slot_width + 1.0) / $track) * $track}]
set north [ordered_ports {casc_in_valid casc_in_data* ring_in_valid ring_in_first ring_in_data*}]
set south [ordered_ports {casc_out_valid casc_out_data* ring_out_valid ring_out_first ring_out_data*}]
if {[llength $north] != [llength $south]} {
  utl::error FLW 938 "north and south edges have [llength $north] and [llength $south] ports"
}
set channel_end [expr {$channel_start + ([llength $north] - 1) * $track}]
if {$channel_end > $slot_width + $::env(SLOT_CHANNEL) - 1.0} {
  utl::error FLW 939 "cascade and ring ports do not fit in the centre channel"
}
place_port_row $north north $channel_start $channel_end Metal4
place_port_row $south south $channel_start $channel_end Metal4

# ------------------------------------------------------------------------------
# Operations, clocks, resets and test on the west edge
# ------------------------------------------------------------------------------
# All within the band's height, with core_clk at the middle of the band.
set band_bottom [expr {$::env(SLOT_EDGE_GAP) + $slot_height}]
set band_top [expr {$die_height - $::env(SLOT_EDGE_GAP) - $slot_height}]
set middle [expr {($band_bottom + $band_top) / 2.0}]
set margin $::env(BAND_STRIP)
set clock_gap 10.0

place_pin -pin_name core_clk -layer Metal3 -location [list 0 $middle] -force_to_die_boundary
set lower [ordered_ports {scan_in* scan_en test_mode ring_clk ring_rst_n core_rst_n op_valid op_ready}]
set bundle [ordered_ports {op_bundle*}]
set half [expr {[llength $bundle] / 2}]
lappend lower {*}[lrange $bundle 0 [expr {$half - 1}]]
set upper [concat [lrange $bundle $half end] [ordered_ports {scan_out*}]]
place_port_row $lower west [expr {$band_bottom + $margin}] [expr {$middle - $clock_gap}] {Metal3 Metal5}
place_port_row $upper west [expr {$middle + $clock_gap}] [expr {$band_top - $margin}] {Metal3 Metal5}

# ------------------------------------------------------------------------------
# Results on the east edge
# ------------------------------------------------------------------------------
set results [ordered_ports {res_ready res_valid res_data*}]
set span $::env(RESULT_PIN_SPAN)
place_port_row $results east [expr {$middle - $span / 2.0}] [expr {$middle + $span / 2.0}] {Metal3 Metal5}

check_ports_placed
