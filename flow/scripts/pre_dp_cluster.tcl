# ------------------------------------------------------------------------------
# pre_dp_cluster.tcl : macro tie cells, edge port cells, channel caps
# ------------------------------------------------------------------------------
source $::env(FLOW_SCRIPTS)/tie_cells.tcl
source $::env(FLOW_SCRIPTS)/port_buffers.tcl

# The SRAM column's density caps steer global placement only. Legalization
# reads a capped blockage as a hard one: it left the pin channels empty and
# put the cells that serve the SRAM pins at the column's edges, up to 550 um
# from their pins, so the caps go once global placement is done.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
utl::info FLW 957 "$removed density caps removed for legalization"
