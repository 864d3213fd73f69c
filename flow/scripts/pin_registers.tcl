# ------------------------------------------------------------------------------
# pin_registers.tcl : registers fixed beside slot and SRAM pins
# ------------------------------------------------------------------------------
# Two kinds of register belong at a block's pins. A register that drives a
# slot input or takes a slot output is the plan's transport register: the
# wire across the band lies in front of it, and the slot's port budget covers
# only a short hop. A register that takes an SRAM output is the macro's
# output register, which the slow read leaves no time to reach over a long
# wire. Global placement leaves many of both far away, so they are placed
# here in rows along the pin edge, in pin order, and fixed before the chains
# are stitched.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The register on the other end of a block pin's net, if it is the only one
proc pin_register {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {$other eq $iterm} {
      continue
    }
    set inst [$other getInst]
    if {![[$inst getMaster] isSequential] || [$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    set term [[$other getMTerm] getName]
    if {($term eq "Q" && [$iterm isInputSignal]) || ($term eq "D" && [$iterm isOutputSignal])} {
      return $inst
    }
  }
  return ""
}

# Rows of registers along the edge of a block that faces away from its
# centre, starting past the block's halo; returns the number placed
proc place_pin_registers {block_inst pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [expr {round($::env(SITE_WIDTH) * $dbu)}]
  set row [expr {round($::env(ROW_HEIGHT) * $dbu)}]
  set die [$block getDieArea]
  set clearance [expr {int(ceil($::env(PIN_REGISTER_CLEARANCE) * $dbu / double($row)))}]
  set outline [$block_inst getBBox]

  set registers {}
  set low 1e12
  set high -1e12
  set below 0
  foreach iterm [$block_inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} {
      continue
    }
    set register [pin_register $iterm]
    if {$register eq ""} {
      continue
    }
    set pin [$iterm getBBox]
    set low [expr {min($low, [$pin xCenter])}]
    set high [expr {max($high, [$pin xCenter])}]
    if {[$pin yCenter] < [$outline yCenter]} {
      incr below
    }
    lappend registers [list [$pin xCenter] $register]
  }
  if {![llength $registers]} {
    return 0
  }
  set registers [lsort -integer -index 0 $registers]
  set downward [expr {2 * $below > [llength $registers]}]

  # On the site and row grid, which start at the die's lower left corner
  set span_low [expr {max([$die xMin], $low - 20 * $site)}]
  set span_low [expr {[$die xMin] + (($span_low - [$die xMin]) / $site) * $site}]
  set edge_low [expr {[$die yMin] + (([$outline yMin] - [$die yMin]) / $row) * $row}]
  set edge_high [expr {[$die yMin] + (([$outline yMax] - [$die yMin] + $row - 1) / $row) * $row}]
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
      utl::error FLW 960 "registers at the pins of [$block_inst getName] do not fit in $rows rows"
    }
    if {$downward} {
      set y [expr {$edge_low - ($r + 1 + $clearance) * $row}]
    } else {
      set y [expr {$edge_high + ($r + $clearance) * $row}]
    }
    $register setOrient [expr {(($y / $row) % 2) ? "MX" : "R0"}]
    $register setLocation $left $y
    $register setPlacementStatus FIRM
    set cursor($r) [expr {$left + [$master getWidth]}]
    lappend ::pin_registers $register
    incr index
  }
  utl::info FLW 961 "[$block_inst getName]: [llength $registers] registers at its pins in $rows rows"
  return [llength $registers]
}

set fixed 0
set ::pin_registers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(SLOT_MASTER)} {
    incr fixed [place_pin_registers $inst *]
  } elseif {$master eq $::env(SRAM_MASTER) && $::env(SRAM_REGISTER_PINS) ne ""} {
    incr fixed [place_pin_registers $inst $::env(SRAM_REGISTER_PINS)]
  }
}
utl::info FLW 962 "$fixed registers fixed at slot and SRAM pins"

# ------------------------------------------------------------------------------
# Density caps around the fixed rows
# ------------------------------------------------------------------------------
# The legalizer refuses fixed cells under any blockage, a density cap
# included, so each capped area is cut into pieces that leave the register
# rows out.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] <= 0 || [$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set bands {}
  foreach register $::pin_registers {
    set cell [$register getBBox]
    if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] &&
        [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
      lappend bands [list [$cell yMin] [$cell yMax]]
    }
  }
  set whole [list [list [$box yMin] [$box yMax]]]
  set pieces $whole
  foreach band [lsort -unique $bands] {
    lassign $band band_low band_high
    set kept {}
    foreach piece $pieces {
      lassign $piece low high
      if {$band_high <= $low || $band_low >= $high} {
        lappend kept $piece
        continue
      }
      if {$band_low > $low} {
        lappend kept [list $low $band_low]
      }
      if {$band_high < $high} {
        lappend kept [list $band_high $high]
      }
    }
    set pieces $kept
  }
  if {$pieces eq $whole} {
    continue
  }
  set density [$blockage getMaxDensity]
  set x_low [$box xMin]
  set x_high [$box xMax]
  odb::dbBlockage_destroy $blockage
  foreach piece $pieces {
    lassign $piece low high
    set part [odb::dbBlockage_create $block $x_low $low $x_high $high]
    $part setMaxDensity $density
  }
  utl::info FLW 963 "density cap of $density% cut into [llength $pieces] pieces around the register rows"
}
