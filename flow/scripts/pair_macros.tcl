# ------------------------------------------------------------------------------
# pair_macros.tcl : two clusters stacked and abutted
# ------------------------------------------------------------------------------
# Both clusters keep orientation R0 between the west and east strips. The
# north one is found by its cascade input, which comes from a port; its
# south edge lies on the north edge of the other, with no channel, so that
# its cascade and ring outputs meet the other's inputs by abutment.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round($::env(STRIP_SITES) * $::env(SITE_WIDTH) * $dbu)}]

set clusters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(CLUSTER_MASTER)} {
    lappend clusters $inst
  }
}
if {[llength $clusters] != 2} {
  utl::error FLW 970 "expected 2 instances of $::env(CLUSTER_MASTER), found [llength $clusters]"
}

# North cluster: its cascade input net ends at a port
set north ""
set south ""
foreach inst $clusters {
  set net [[$inst findITerm casc_in_valid] getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]]} {
    set north $inst
  } else {
    set south $inst
  }
}
if {$north eq "" || $south eq ""} {
  utl::error FLW 971 "cannot tell the north cluster from the south one by casc_in_valid"
}

set height [[$north getMaster] getHeight]
if {2 * $height != [[$block getDieArea] dy]} {
  utl::error FLW 972 "the die is not exactly two cluster outlines tall"
}

foreach {inst y} [list $south 0 $north $height] {
  $inst setOrient R0
  $inst setLocation $strip $y
  $inst setPlacementStatus FIRM
  utl::info FLW 973 [format "%s at (%.2f, %.2f) R0" [$inst getName] \
    [expr {$strip / double($dbu)}] [expr {$y / double($dbu)}]]
}
