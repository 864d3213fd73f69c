# ------------------------------------------------------------------------------
# wide_obstructions.tcl : wide-metal spacing at the edges of hardened blocks
# ------------------------------------------------------------------------------
# A hardened block's abstract keeps its real shapes in a band along its
# outline (PARTITION_EDGE_BAND um deep, as its views were written), and the
# top's router may run wires in that band. The router keeps only the minimum
# spacing from a macro's obstruction shapes, whatever their width, while the
# kit's rules want more beside wide metal (on Metal2 to Metal5, 0.24 um
# instead of 0.21 um next to a line at least 0.39 um wide over a parallel run
# longer than 1 um: rule M4.e and its peers). For each obstruction shape in
# the band on a layer of WIDE_OBS_LAYERS whose narrow side is at least
# WIDE_OBS_WIDTH, a routing obstruction of the top, WIDE_OBS_BLOAT larger on
# every side, makes the router keep the wide spacing. A shape whose grown
# copy would come within WIDE_OBS_PIN_CLEARANCE of a pin of the block on the
# same layer is left alone, so that no pin loses its access; they are
# counted in the log.
proc wide_obstructions {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round($::env(PARTITION_EDGE_BAND) * $dbu)}]
  set width [expr {round($::env(WIDE_OBS_WIDTH) * $dbu)}]
  set bloat [expr {round($::env(WIDE_OBS_BLOAT) * $dbu)}]
  set clearance [expr {round($::env(WIDE_OBS_PIN_CLEARANCE) * $dbu)}]
  set added 0
  set kept_off 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $::env(PARTITION_MASTERS)} {
      continue
    }
    set outline_width [$master getWidth]
    set outline_height [$master getHeight]
    # Pin shapes of the master by layer
    array unset pins
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL"} {
            lappend pins([$layer getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    set transform [$inst getTransform]
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni $::env(WIDE_OBS_LAYERS)} {
        continue
      }
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {min($x1 - $x0, $y1 - $y0) < $width} {
        continue
      }
      # Within the band along one edge of the outline
      if {!($y1 <= $band || $y0 >= $outline_height - $band
            || $x1 <= $band || $x0 >= $outline_width - $band)} {
        continue
      }
      set near 0
      if {[info exists pins([$layer getName])]} {
        set reach [expr {$bloat + $clearance}]
        foreach pin $pins([$layer getName]) {
          lassign $pin px0 py0 px1 py1
          if {$px0 < $x1 + $reach && $px1 > $x0 - $reach && $py0 < $y1 + $reach && $py1 > $y0 - $reach} {
            set near 1
            break
          }
        }
      }
      if {$near} {
        incr kept_off
        continue
      }
      set rect [$box getBox]
      $transform apply $rect
      odb::dbObstruction_create $block $layer \
        [expr {[$rect xMin] - $bloat}] [expr {[$rect yMin] - $bloat}] \
        [expr {[$rect xMax] + $bloat}] [expr {[$rect yMax] + $bloat}]
      incr added
    }
  }
  utl::info FLW 986 "$added routing obstructions over wide metal at the edges of hardened blocks, $kept_off left off beside pins"
}
wide_obstructions
