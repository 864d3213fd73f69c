# ------------------------------------------------------------------------------
# port_buffers.tcl : port cells beside their pins
# ------------------------------------------------------------------------------
# Each north and south pin of the centre channel gets its port buffer in the
# strip of PORT_BUFFER_ROWS rows at the die edge, so that the pin sees one
# gate and not the millimetre of channel wire behind it. The cells are
# packed over the strip's rows under their pins, in pin order, on legal
# sites, and fixed: legalization had thrown some across the die. They are
# also kept from later repairs, which removed one whose load lay a
# millimetre away.
#
# Each west and east pin whose net has a single buffer gets that buffer at
# the die edge too, in the row nearest the pin: placement had pulled some
# towards their loads, and hold repair made one of them a delay cell 650 um
# from its pin, so that the pin drove 837 um of wire and the cluster's
# timing model missed the flat path delay by 53 ps.
set block [ord::get_db_block]
set die [$block getDieArea]
set site [expr {round($::env(SITE_WIDTH) * [$block getDbUnitsPerMicron])}]
set ::port_strip [expr {round($::env(PORT_BUFFER_ROWS) * $::env(ROW_HEIGHT) * [$block getDbUnitsPerMicron])}]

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

# Rows of each strip under the pins, nearest the edge first; the row at the
# die edge itself has been cut.
proc strip_rows {edge pins} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set low [lindex [lsort -integer -index 0 $pins] 0 0]
  set high [lindex [lsort -integer -index 0 $pins] end 0]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set middle [expr {($low + $high) / 2}]
    if {[$box xMin] > $middle || [$box xMax] < $middle} {
      continue
    }
    set distance [expr {$edge eq "north" ? [$die yMax] - [$box yMax] : [$box yMin] - [$die yMin]}]
    if {$distance + [$box dy] <= $::port_strip} {
      lappend rows [list $distance [$box yMin] [$row getOrient] [$box xMin] [$box xMax]]
    }
  }
  return [lsort -integer -index 0 $rows]
}

set port_master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
set moved 0
set missing {}
dict for {edge pins} $edges {
  set rows [strip_rows $edge $pins]
  if {[llength $rows] < 2} {
    utl::error FLW 958 "the $edge strip has [llength $rows] rows under the pins"
  }
  set index 0
  set row_free [dict create]
  foreach entry [lsort -integer -index 0 $pins] {
    lassign $entry x bterm
    set cell [port_cell $bterm]
    if {$cell eq ""} {
      lappend missing [$bterm getName]
      continue
    }
    # Buffers take one size, so that the strip holds them all
    if {[string match {sg13g2_buf_*} [[$cell getMaster] getName]]} {
      $cell swapMaster $port_master
    }

    # The row, nearest the edge first, where the cell lands closest to its pin
    set width [[$cell getMaster] getWidth]
    set wanted [expr {[$die xMin] + (($x - $width / 2 - [$die xMin]) / $site) * $site}]
    set best ""
    for {set row_index 0} {$row_index < [llength $rows]} {incr row_index} {
      lassign [lindex $rows $row_index] distance row_y row_orient row_low row_high
      if {[dict exists $row_free $row_index]} {
        set row_low [dict get $row_free $row_index]
      }
      set candidate [expr {max(min($wanted, $row_high - $width), $row_low)}]
      if {$candidate + $width > $row_high} {
        continue
      }
      if {$best eq "" || abs($candidate - $wanted) < abs([lindex $best 1] - $wanted)} {
        set best [list $row_index $candidate $row_y $row_orient]
      }
    }
    if {$best eq ""} {
      utl::error FLW 959 "the $edge strip has no room for the port cell of [$bterm getName]"
    }
    lassign $best row_index cell_x cell_y orient
    dict set row_free $row_index [expr {$cell_x + $width}]
    $cell setOrient $orient
    $cell setLocation $cell_x $cell_y
    $cell setPlacementStatus FIRM
    set_dont_touch [get_cells [$cell getName]]
    incr moved
    incr index
  }
}
if {[llength $missing]} {
  utl::error FLW 964 "pins without a single port cell: [lrange $missing 0 9]"
}
utl::info FLW 965 "port cells at the north and south pins: $moved"

# ------------------------------------------------------------------------------
# West and east pins
# ------------------------------------------------------------------------------
# A pin's buffer goes to the row nearest the pin, packed from the die edge
# inwards after any fixed cell there; a row takes cells up to
# PORT_BUFFER_DEPTH um from the edge, beyond which the next nearest row is
# tried. A pin whose net has another kind of cell, or more than one, keeps
# its placement and is counted.
set units [$block getDbUnitsPerMicron]
set depth [expr {round($::env(PORT_BUFFER_DEPTH) * $units)}]
set side_rows {west {} east {}}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] == [$die xMin]} {
    dict lappend side_rows west $row
  }
  if {[$box xMax] == [$die xMax]} {
    dict lappend side_rows east $row
  }
}

# Room left in each edge row: the first free site from the edge, after the
# fixed cells within the depth
proc edge_start {side row depth} {
  set block [ord::get_db_block]
  set box [$row getBBox]
  set start [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]
  set low [expr {$side eq "west" ? [$box xMin] : [$box xMax] - $depth}]
  set high [expr {$side eq "west" ? [$box xMin] + $depth : [$box xMax]}]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax] || [$cell xMax] <= $low || [$cell xMin] >= $high} {
      continue
    }
    set start [expr {$side eq "west" ? max($start, [$cell xMax]) : min($start, [$cell xMin])}]
  }
  return $start
}

set side_moved 0
set side_kept {}
dict for {side rows} $side_rows {
  set pins {}
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$box yMin] <= [$die yMin] || [$box yMax] >= [$die yMax]} {
      continue
    }
    if {($side eq "west" && [$box xMin] == [$die xMin]) || ($side eq "east" && [$box xMax] == [$die xMax])} {
      lappend pins [list [$box yCenter] $bterm]
    }
  }
  if {[llength $pins] && [llength $rows] == 0} {
    utl::error FLW 975 "no row reaches the $side edge beside its [llength $pins] pins"
  }
  set free [dict create]
  foreach entry [lsort -integer -index 0 $pins] {
    lassign $entry y bterm
    set cell [port_cell $bterm]
    if {$cell eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$cell getMaster] getName]]} {
      lappend side_kept [$bterm getName]
      continue
    }
    if {[string match {sg13g2_buf_*} [[$cell getMaster] getName]]} {
      $cell swapMaster $port_master
    }
    set width [[$cell getMaster] getWidth]
    set by_distance {}
    foreach row $rows {
      set box [$row getBBox]
      lappend by_distance [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
    }
    set placed 0
    foreach candidate [lsort -integer -index 0 $by_distance] {
      lassign $candidate distance row
      if {$distance > $depth} {
        break
      }
      set box [$row getBBox]
      if {![dict exists $free $row]} {
        dict set free $row [edge_start $side $row $depth]
      }
      set start [dict get $free $row]
      if {$side eq "west"} {
        set x [expr {[$box xMin] + (($start - [$box xMin] + $site - 1) / $site) * $site}]
        if {$x + $width > [$box xMin] + $depth} {
          continue
        }
        dict set free $row [expr {$x + $width}]
      } else {
        set x [expr {[$box xMax] - (([$box xMax] - $start + $width + $site - 1) / $site) * $site}]
        if {$x < [$box xMax] - $depth} {
          continue
        }
        dict set free $row $x
      }
      $cell setOrient [$row getOrient]
      $cell setLocation $x [$box yMin]
      $cell setPlacementStatus FIRM
      set_dont_touch [get_cells [$cell getName]]
      incr side_moved
      set placed 1
      break
    }
    if {!$placed} {
      utl::error FLW 976 "no room within $::env(PORT_BUFFER_DEPTH) um of the $side pin [$bterm getName] for its port cell"
    }
  }
}
utl::info FLW 977 "port cells at the west and east pins: $side_moved; pins without a single buffer, left as placed: [llength $side_kept] [lrange $side_kept 0 5]"
