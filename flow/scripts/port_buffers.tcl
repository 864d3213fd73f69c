# ------------------------------------------------------------------------------
# port_buffers.tcl : cascade and ring port cells beside their pins
# ------------------------------------------------------------------------------
# Each north and south pin of the centre channel gets its port buffer in the
# strip of PORT_BUFFER_ROWS rows at the die edge, so that the pin sees one
# gate and not the millimetre of channel wire behind it. The cells are
# staggered over the strip's rows under their pins, in pin order, and left
# for detailed placement to legalize. They are kept from later repairs,
# which removed one whose load lay a millimetre away.
set block [ord::get_db_block]
set die [$block getDieArea]
set site [expr {round($::env(SITE_WIDTH) * [$block getDbUnitsPerMicron])}]
set row [expr {round($::env(ROW_HEIGHT) * [$block getDbUnitsPerMicron])}]
set rows $::env(PORT_BUFFER_ROWS)

proc port_cell {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set cells [lmap iterm [$net getITerms] {$iterm getInst}]
  if {[llength $cells] != 1 || [[[lindex $cells 0] getMaster] getType] eq "BLOCK"} {
    return ""
  }
  return [lindex $cells 0]
}

# Pins by edge, west to east
set edges {north {} south {}}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} {
    dict lappend edges north [list [$box xCenter] $bterm]
  } elseif {[$box yMin] == [$die yMin]} {
    dict lappend edges south [list [$box xCenter] $bterm]
  }
}

set moved 0
set missing {}
dict for {edge pins} $edges {
  set index 0
  foreach entry [lsort -integer -index 0 $pins] {
    lassign $entry x bterm
    set cell [port_cell $bterm]
    if {$cell eq ""} {
      lappend missing [$bterm getName]
      continue
    }
    set width [[$cell getMaster] getWidth]
    set cell_x [expr {[$die xMin] + (($x - $width / 2 - [$die xMin]) / $site) * $site}]
    set step [expr {$index % $rows}]
    if {$edge eq "north"} {
      set cell_y [expr {[$die yMax] - ($step + 1) * $row}]
      set orient [expr {(([$die yMax] - [$die yMin]) / $row - $step - 1) % 2 ? "MX" : "R0"}]
    } else {
      set cell_y [expr {[$die yMin] + $step * $row}]
      set orient [expr {$step % 2 ? "MX" : "R0"}]
    }
    $cell setLocation $cell_x $cell_y
    $cell setOrient $orient
    $cell setPlacementStatus PLACED
    set_dont_touch [get_cells [$cell getName]]
    incr moved
    incr index
  }
}
if {[llength $missing]} {
  utl::error FLW 964 "pins without a single port cell: [lrange $missing 0 9]"
}
utl::info FLW 965 "port cells at the north and south pins: $moved"
