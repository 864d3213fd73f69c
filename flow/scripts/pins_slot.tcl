# ------------------------------------------------------------------------------
# pins_slot.tcl : slot ports on the south edge, west end
# ------------------------------------------------------------------------------
source $::env(FLOW_SCRIPTS)/pin_rows.tcl

# Operation and load inputs sit either side of the clock, results and scan
# outputs further east.
set order {
  scan_en test_mode scan_in*
  op_valid op_word*
  rst_n clk
  ld_valid ld_data*
  res_valid res_data* sat_flag
  scan_out*
}
place_port_row [ordered_ports $order] south $::env(PIN_EDGE_START) $::env(PIN_EDGE_END) {Metal2 Metal4}
check_ports_placed
