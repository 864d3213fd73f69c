# ------------------------------------------------------------------------------
# pair_edge_nets.tcl : nets of the north and south cluster pins kept bare
# ------------------------------------------------------------------------------
# The cascade and ring pins on the clusters' north and south edges meet a
# port or the other cluster's pin by abutment, under the cluster outline,
# where no cell can stand and no wire can reach a strip. A buffer or a hold
# cell on such a net could never be routed, so the nets are marked
# dont_touch before placement and repair.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(CLUSTER_MASTER)]
set height [$master getHeight]
set kept 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] == 0 || [$box yMax] == $height} {
          $net setDoNotTouch 1
        }
      }
    }
    if {[$net isDoNotTouch]} {
      incr kept
    }
  }
}
utl::info FLW 990 "$kept nets at the north and south cluster pins kept without cells"
