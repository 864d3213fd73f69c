# ------------------------------------------------------------------------------
# port_buffers.tcl : cascade and ring port cells beside their pins
# ------------------------------------------------------------------------------
# Each north and south pin of the centre channel gets its port buffer in the
# strip of PORT_BUFFER_ROWS rows at the die edge, so that the pin sees one
# gate and not the millimetre of channel wire behind it. The cells are
# packed over the strip's rows under their pins, in pin order, on legal
# sites, and fixed: legalization had thrown some across the die. They are
# also kept from later repairs, which removed one whose load lay a
# millimetre away.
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
