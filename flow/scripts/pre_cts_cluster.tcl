# ------------------------------------------------------------------------------
# pre_cts_cluster.tcl : SRAM clock pins off the tree
# ------------------------------------------------------------------------------
# The tree builder would balance the SRAMs with the slots as one macro tree.
# Their clock pins are taken off the clock net here and joined after the tree
# to an earlier node (post_cts_cluster.tcl), so that the slow macro read gains
# the lead.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  foreach term {A_CLK B_CLK} {
    set iterm [$inst findITerm $term]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 940 "[$inst getName]/$term has no clock net"
    }
    lappend ::sram_clock_pins [list [$inst getName] $term [$net getName]]
    $iterm disconnect
  }
}
if {[llength $::sram_clock_pins] != 16} {
  utl::error FLW 941 "expected 16 SRAM clock pins, found [llength $::sram_clock_pins]"
}
utl::info FLW 942 "[llength $::sram_clock_pins] SRAM clock pins left off the tree"

# ------------------------------------------------------------------------------
# Spare groups of the die-edge port strips
# ------------------------------------------------------------------------------
set ::spare_stage tree
source $::env(FLOW_SCRIPTS)/spare_cells.tcl
