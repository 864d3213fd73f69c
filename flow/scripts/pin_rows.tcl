# ------------------------------------------------------------------------------
# pin_rows.tcl : helpers to place port groups along an edge
# ------------------------------------------------------------------------------

# Ports that match the patterns, in the order of the patterns and, within a
# bus, by bit index.
proc ordered_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $names $name] < 0} {
        set index -1
        regexp {\[(\d+)\]$} $name -> index
        lappend matched [list $name $index]
      }
    }
    if {[llength $matched] == 0} {
      utl::error FLW 901 "no port matches '$pattern'"
    }
    foreach item [lsort -integer -index 1 $matched] {
      lappend names [lindex $item 0]
    }
  }
  return $names
}

# Places the ports evenly between two offsets along one edge, on the given
# layers in turn. Offsets count in microns from the edge's south or west end.
proc place_port_row {names edge start end layers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set x_low [expr {[$die xMin] / double($dbu)}]
  set y_low [expr {[$die yMin] / double($dbu)}]
  set x_high [expr {[$die xMax] / double($dbu)}]
  set y_high [expr {[$die yMax] / double($dbu)}]

  set count [llength $names]
  set step [expr {$count > 1 ? ($end - $start) / double($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    set offset [expr {$start + $index * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      north { set location [list [expr {$x_low + $offset}] $y_high] }
      south { set location [list [expr {$x_low + $offset}] $y_low] }
      west  { set location [list $x_low [expr {$y_low + $offset}]] }
      east  { set location [list $x_high [expr {$y_low + $offset}]] }
      default { utl::error FLW 902 "unknown edge '$edge'" }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Every port must have been placed by the level's own script.
proc check_ports_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![string match *PLACED* [$bterm getFirstPinPlacementStatus]] &&
        ![string match *FIRM* [$bterm getFirstPinPlacementStatus]]} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    utl::error FLW 903 "ports without a place: [lrange $missing 0 9]"
  }
}
