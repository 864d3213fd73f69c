# ------------------------------------------------------------------------------
# pair_pins.tcl : pair ports facing the cluster pins
# ------------------------------------------------------------------------------
# A port that serves one cluster pin lies on the same die edge as that pin,
# at the same offset along the edge and on the same layer, so that its wire
# is straight: west and east ports cross the strips, and the north and south
# ports overlap the cluster pins at the die edge. The clusters are placed
# later (pair_macros.tcl), so their origins are computed here the same way.
source $::env(FLOW_SCRIPTS)/pin_rows.tcl

# The hook runs inside a procedure, so the cluster's size is a global.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set master [[ord::get_db] findMaster $::env(CLUSTER_MASTER)]
set ::pair_strip [expr {round($::env(STRIP_SITES) * $::env(SITE_WIDTH) * $dbu)}]
set ::pair_width [$master getWidth]
set ::pair_height [$master getHeight]
set height $::pair_height

# North cluster: the one whose cascade input comes from a port
proc cluster_origin {inst} {
  set net [[$inst findITerm casc_in_valid] getNet]
  set north [expr {$net ne "NULL" && [llength [$net getBTerms]]}]
  list $::pair_strip [expr {$north ? $::pair_height : 0}]
}

# Edge and centre of a cluster pin, in the pair's coordinates
proc pin_site {iterm} {
  lassign [cluster_origin [$iterm getInst]] x0 y0
  set mterm [$iterm getMTerm]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set x [expr {($x0 + [$box xMin] + $x0 + [$box xMax]) / 2}]
      set y [expr {($y0 + [$box yMin] + $y0 + [$box yMax]) / 2}]
      if {[$box xMin] == 0} {
        return [list west $y $layer]
      } elseif {[$box xMax] == $::pair_width} {
        return [list east $y $layer]
      } elseif {[$box yMax] == $::pair_height} {
        return [list north $x $layer]
      } elseif {[$box yMin] == 0} {
        return [list south $x $layer]
      }
    }
  }
  utl::error FLW 980 "[[$iterm getInst] getName]/[$mterm getName] has no shape on the outline"
}

# ------------------------------------------------------------------------------
# Ports of one cluster pin
# ------------------------------------------------------------------------------
set shared {}
set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  set iterms {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::env(CLUSTER_MASTER)} {
      lappend iterms $iterm
    }
  }
  if {[llength $iterms] == 2} {
    lappend shared [$bterm getName]
    continue
  }
  if {[llength $iterms] != 1} {
    utl::error FLW 981 "port [$bterm getName] reaches [llength $iterms] cluster pins"
  }
  lassign [pin_site [lindex $iterms 0]] edge offset layer
  set micron [expr {$offset / double($dbu)}]
  switch $edge {
    west  { set location [list 0 $micron] }
    east  { set location [list [expr {[$die xMax] / double($dbu)}] $micron] }
    north { set location [list $micron [expr {[$die yMax] / double($dbu)}]] }
    south { set location [list $micron 0] }
  }
  place_pin -pin_name [$bterm getName] -layer $layer -location $location -force_to_die_boundary
  incr placed
}
utl::info FLW 982 "$placed ports placed facing their cluster pins"

# ------------------------------------------------------------------------------
# Shared ports
# ------------------------------------------------------------------------------
# Clocks, resets and the test controls feed both clusters. core_clk lies on
# the shared edge, halfway between the two clusters' clock pins, so both
# branches of its tree have the same length; the others flank it.
set middle [expr {$height / double($dbu)}]
set span $::env(SHARED_PIN_SPAN)
if {[lsearch -exact $shared core_clk] < 0} {
  utl::error FLW 983 "core_clk does not feed both clusters"
}
place_pin -pin_name core_clk -layer Metal3 -location [list 0 $middle] -force_to_die_boundary
set others [lsort [lsearch -all -inline -not -exact $shared core_clk]]
set half [expr {[llength $others] / 2}]
place_port_row [lrange $others 0 [expr {$half - 1}]] west [expr {$middle - $span}] [expr {$middle - 10.0}] {Metal3 Metal5}
place_port_row [lrange $others $half end] west [expr {$middle + 10.0}] [expr {$middle + $span}] {Metal3 Metal5}

check_ports_placed
