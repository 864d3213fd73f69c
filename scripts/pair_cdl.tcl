# ==============================================================================
# pair_cdl.tcl : CDL netlist of a final layout for LVS
# ==============================================================================
# Fill and decap cells are written too, because the layout holds their
# devices and the deck extracts them.
read_db $::env(PAIR_LAYOUT)
write_cdl -include_fillers -masters $::env(PAIR_CDL_MASTERS) $::env(PAIR_CDL)
