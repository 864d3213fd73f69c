# ------------------------------------------------------------------------------
# slot_ports.tcl : transport registers beside the slot pins
# ------------------------------------------------------------------------------
# Each register that drives a slot input or takes a slot output directly is
# the transport register of the plan, and belongs at the slot's pins, so
# that the wire across the band lies in front of it and the slot's own port
# budget covers only a short hop. Global placement leaves many of them near
# the dispatch, and the far slots' wires then cross the slot columns. They
# are placed here, in rows along the band edge under the pins, in pin order,
# and fixed before the chains are stitched.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [expr {round($::env(SITE_WIDTH) * $dbu)}]
set row [expr {round($::env(ROW_HEIGHT) * $dbu)}]
set die [$block getDieArea]
set fixed 0

# Rows inside the slot's halo are cut, so the first row clears it
set halo_rows [expr {int(ceil($::env(SLOT_PORT_CLEARANCE) * $dbu / double($row)))}]

proc register_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {$other eq $iterm} {
      continue
    }
    set inst [$other getInst]
    if {[[$inst getMaster] isSequential] && [$inst getPlacementStatus] ne "FIRM"} {
      set term [[$other getMTerm] getName]
      if {($term eq "Q" && [$iterm isInputSignal]) || ($term eq "D" && [$iterm isOutputSignal])} {
        return $inst
      }
    }
  }
  return ""
}

foreach slot [$block getInsts] {
  if {[[$slot getMaster] getName] ne $::env(SLOT_MASTER)} {
    continue
  }
  set outline [$slot getBBox]
  set registers {}
  set low 1e12
  set high -1e12
  foreach iterm [$slot getITerms] {
    set register [register_of $iterm]
    if {$register eq ""} {
      continue
    }
    set x [[$iterm getBBox] xCenter]
    set low [expr {min($low, $x)}]
    set high [expr {max($high, $x)}]
    lappend registers [list $x $register]
  }
  if {![llength $registers]} {
    continue
  }
  set registers [lsort -integer -index 0 $registers]

  # Rows along the band edge: below a north slot, above a south slot
  set north [expr {[$outline yMin] > [$die yCenter]}]
  set span_low [expr {max([$die xMin], $low - 20 * $site)}]
  set span_high [expr {min([$die xMax], $high + 20 * $site)}]
  set width 0
  foreach entry $registers {
    incr width [[[lindex $entry 1] getMaster] getWidth]
  }
  set rows [expr {int(ceil(1.25 * $width / double($span_high - $span_low)))}]
  for {set index 0} {$index < $rows} {incr index} {
    set cursor($index) $span_low
  }
  set index 0
  foreach entry $registers {
    lassign $entry x register
    set master [$register getMaster]
    set r [expr {$index % $rows}]
    set left [expr {max($cursor($r), $x - [$master getWidth] / 2)}]
    set left [expr {$span_low + (($left - $span_low + $site - 1) / $site) * $site}]
    if {$left + [$master getWidth] > $span_high} {
      utl::error FLW 960 "transport registers of [$slot getName] do not fit in $rows rows"
    }
    if {$north} {
      set y [expr {[$outline yMin] - ($r + 1 + $halo_rows) * $row}]
    } else {
      set y [expr {[$outline yMax] + ($r + $halo_rows) * $row}]
    }
    $register setOrient [expr {(($y / $row) % 2) ? "MX" : "R0"}]
    $register setLocation $left $y
    $register setPlacementStatus FIRM
    set cursor($r) [expr {$left + [$master getWidth]}]
    incr index
    incr fixed
  }
  utl::info FLW 961 "[$slot getName]: [llength $registers] transport registers in $rows rows"
}
utl::info FLW 962 "$fixed transport registers fixed at the slot pins"
