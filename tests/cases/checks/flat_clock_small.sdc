# ==============================================================================
# flat_clock_small.sdc : clock of the small cluster
# ==============================================================================

create_clock -name core_clk -period 6.666 [get_ports core_clk]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay
