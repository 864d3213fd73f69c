# ------------------------------------------------------------------------------
# tie_cells.tcl : shared tie cells under the macro pins they hold
# ------------------------------------------------------------------------------
# Every tied SRAM input (BIST, masks, the unused write data of port A) comes
# with a tie cell of its own: about 2,100 cells that overfill the pin
# channels, so that legalization throws them and their neighbours far out and
# their wires crowd the channel mouths. Here the tied pins of each macro are
# taken in order along its pin edge, in groups of TIE_FANOUT pins of one
# value; each group keeps one tie cell, placed beside the middle pin, and the
# others are removed. The kept cells are marked dont_touch, since later
# repairs would otherwise give every pin its own tie cell again.
set block [ord::get_db_block]

# Tie cells whose only load is a macro pin, by macro and tie master
array set groups {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $::env(TIE_CELLS)} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "" || [$output getNet] eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm ne $output} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] getType] ne "BLOCK"} {
    continue
  }
  set load [lindex $loads 0]
  lappend groups([[$load getInst] getName],$master) [list [[$load getBBox] xCenter] $inst $load]
}

set kept 0
set removed 0
foreach key [lsort [array names groups]] {
  set ties [lsort -integer -index 0 $groups($key)]
  for {set first 0} {$first < [llength $ties]} {incr first $::env(TIE_FANOUT)} {
    set group [lrange $ties $first [expr {$first + $::env(TIE_FANOUT) - 1}]]
    lassign [lindex $group [expr {[llength $group] / 2}]] middle_x keeper keeper_load
    set keeper_net [[$keeper_load getNet] getName]
    foreach entry $group {
      lassign $entry x inst load
      if {$inst eq $keeper} {
        continue
      }
      set old_net [$load getNet]
      $load disconnect
      $load connect [$block findNet $keeper_net]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old_net
      incr removed
    }

    # Beside the middle pin, on the channel side of the macro
    set macro [$keeper_load getInst]
    set outline [$macro getBBox]
    set pin [$keeper_load getBBox]
    if {[$pin yCenter] < [$outline yCenter]} {
      set y [expr {[$outline yMin] - [[$keeper getMaster] getHeight]}]
    } else {
      set y [$outline yMax]
    }
    $keeper setLocation $middle_x $y
    $keeper setPlacementStatus PLACED
    set_dont_touch [get_cells [$keeper getName]]
    incr kept
  }
}
utl::info FLW 955 "macro tie cells: $kept kept beside their pins, $removed removed"
