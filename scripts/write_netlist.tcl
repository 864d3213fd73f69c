# ==============================================================================
# write_netlist.tcl : Verilog netlist of a saved layout
# ==============================================================================
read_db $::env(CHECK_LAYOUT)
write_verilog $::env(CHECK_NETLIST)
