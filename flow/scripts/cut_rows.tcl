# ------------------------------------------------------------------------------
# cut_rows.tcl : rows cut around macros and partitions
# ------------------------------------------------------------------------------
# The kit needs no well taps, so only the rows under macros are removed.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
