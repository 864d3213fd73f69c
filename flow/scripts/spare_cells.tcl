# ------------------------------------------------------------------------------
# spare_cells.tcl : spare cell groups for metal-only changes
# ------------------------------------------------------------------------------
# Sourced before the clock tree (spare_stage "tree"), before global routing
# (spare_stage "route") and in the first routed ECO round (spare_stage
# "branch"). Groups of the regions that SPARE_TREE_REGIONS or
# SPARE_EARLY_REGIONS match are created before the tree, the others after
# it: each at a target point, legalized into free sites with every other
# cell locked, and fixed. In SPARE_TREE_REGIONS a group's flop joins the
# clock port of the nearest functional register, and the tree builder gives
# it a leaf of the ungated tree. Otherwise the flop joins, after the tree,
# the nearest tree net of that clock with a free sink. Where none lies within
# SPARE_LEAF_REACH um, the flop is left out, or in SPARE_BRANCH_REGIONS gets
# a buffered branch of its own in the ECO. Before global routing every flop's
# leaf is checked, every spare is kept from later repair, and the places are
# recorded. SPARE_REGIONS names the level's proc that returns the target
# points.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Common procedures
# ------------------------------------------------------------------------------
proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 970 "spare cell master $name is not in the library"
  }
  return $master
}

proc spare_distance {box x y} {
  expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}
}

proc spare_is_flop {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm CLK] ne "NULL"}
}

proc spare_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port of a clock net, whether a clock gate lies between them and
# whether an odd number of inverters does, as {port gated inverted}, traced
# back through buffers, inverters and clock gates
proc spare_clock_root {net} {
  set gated 0
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gated $inverted]
      }
    }
    set driver [spare_driver $net]
    if {$driver eq ""} {
      return [list "" $gated $inverted]
    }
    set inst [$driver getInst]
    if {[$inst findITerm GATE] ne "NULL"} {
      set gated 1
    }
    if {[[$driver getMTerm] getName] eq "Y"} {
      set inverted [expr {!$inverted}]
    }
    set next "NULL"
    foreach pin {CLK A} {
      set next [$inst findITerm $pin]
      if {$next ne "NULL"} {
        break
      }
    }
    if {$next eq "NULL"} {
      return [list "" $gated $inverted]
    }
    set net [$next getNet]
  }
  return [list "" $gated $inverted]
}

proc spare_sinks {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  return $sinks
}

# ------------------------------------------------------------------------------
# Target points of each level, as {region x y} in database units
# ------------------------------------------------------------------------------
# Slot: an even grid of SPARE_GRID columns and rows over the core
proc spare_points_slot {} {
  set core [[ord::get_db_block] getCoreArea]
  lassign $::env(SPARE_GRID) columns rows
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round([$core xMin] + ($column + 0.5) * [$core dx] / double($columns))}]
      set y [expr {round([$core yMin] + ($row + 0.5) * [$core dy] / double($rows))}]
      lappend points [list grid $x $y]
    }
  }
  return $points
}

# Points of an even grid over a box, with as few points as keep every place
# of the box within SPARE_REACH of one
proc spare_grid {region x0 y0 x1 y1} {
  set reach [expr {$::env(SPARE_REACH) * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set best {}
  for {set columns 1} {$columns <= 16} {incr columns} {
    for {set rows 1} {$rows <= 32} {incr rows} {
      if {$width / (2.0 * $columns) + $height / (2.0 * $rows) > $reach} {
        continue
      }
      if {$best eq "" || $columns * $rows < [lindex $best 0] * [lindex $best 1]} {
        set best [list $columns $rows]
      }
      break
    }
  }
  if {$best eq ""} {
    utl::error FLW 971 "no grid within reach for spare region $region"
  }
  lassign $best columns rows
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list $region \
        [expr {round($x0 + ($column + 0.5) * $width / double($columns))}] \
        [expr {round($y0 + ($row + 0.5) * $height / double($rows))}]]
    }
  }
  return $points
}

# Cluster: grids over the two logic columns and the band's edge strips above
# and below the SRAM column, one point in the die-edge port strip of each
# center channel, and three in each bank's pin channel and in each gap
# between banks. The center channels hold no other group.
proc spare_points_cluster {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set slots {}
  set srams {}
  set sram_insts {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq $::env(SLOT_MASTER)} {
      lappend slots [$inst getBBox]
    } elseif {$name eq $::env(SRAM_MASTER)} {
      lappend srams [$inst getBBox]
      lappend sram_insts $inst
    }
  }
  if {[llength $slots] != 4 || [llength $srams] != 8} {
    utl::error FLW 972 "spare regions need 4 slots and 8 SRAMs, found [llength $slots] and [llength $srams]"
  }

  # Band between the slot rows, SRAM column inside it
  set band_y0 [$core yMin]
  set band_y1 [$core yMax]
  set core_y [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach box $slots {
    if {[$box yCenter] < $core_y} {
      set band_y0 [expr {max($band_y0, [$box yMax])}]
    } else {
      set band_y1 [expr {min($band_y1, [$box yMin])}]
    }
  }
  set sram_x0 [$core xMax]
  set sram_x1 [$core xMin]
  set sram_y0 [$core yMax]
  set sram_y1 [$core yMin]
  foreach box $srams {
    set sram_x0 [expr {min($sram_x0, [$box xMin])}]
    set sram_x1 [expr {max($sram_x1, [$box xMax])}]
    set sram_y0 [expr {min($sram_y0, [$box yMin])}]
    set sram_y1 [expr {max($sram_y1, [$box yMax])}]
  }

  set points {}
  set points [concat $points [spare_grid west [$core xMin] $band_y0 $sram_x0 $band_y1]]
  set points [concat $points [spare_grid east $sram_x1 $band_y0 [$core xMax] $band_y1]]
  set points [concat $points [spare_grid south_strip $sram_x0 $band_y0 $sram_x1 $sram_y0]]
  set points [concat $points [spare_grid north_strip $sram_x0 $sram_y1 $sram_x1 $band_y1]]

  # Port strips at the die edge of each center channel
  set depth [expr {round($::env(PORT_BUFFER_ROWS) * $::env(ROW_HEIGHT) * $dbu / 2.0)}]
  foreach side {south north} {
    set west_edge [$core xMin]
    set east_edge [$core xMax]
    foreach box $slots {
      if {($side eq "south") != ([$box yCenter] < $core_y)} {
        continue
      }
      if {[$box xCenter] < ([$core xMin] + [$core xMax]) / 2} {
        set west_edge [expr {max($west_edge, [$box xMax])}]
      } else {
        set east_edge [expr {min($east_edge, [$box xMin])}]
      }
    }
    set y [expr {$side eq "south" ? [$core yMin] + $depth : [$core yMax] - $depth}]
    lappend points [list port_$side [expr {($west_edge + $east_edge) / 2}] $y]
  }

  # Pin channels: the gap between the two SRAMs of each bank. The gaps between
  # banks hold leaf buffers and port registers of the configuration ring, and
  # get groups as well. Three groups a channel, at one, three and five
  # sixths of its width: at thirds, cells at the channels' ends stood 212 um
  # from the nearest group.
  set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $sram_insts]
  set channel [expr {$::env(SRAM_PIN_CHANNEL) * $dbu}]
  for {set index 0} {$index < 8} {incr index 2} {
    set lower [[lindex $banks $index] getBBox]
    set upper [[lindex $banks [expr {$index + 1}]] getBBox]
    set bank [lindex [split [[lindex $banks $index] getName] .] 0]
    set gap [expr {[$upper yMin] - [$lower yMax]}]
    if {abs($gap - $channel) > 10 * $dbu} {
      utl::error FLW 973 "$bank: SRAM gap of [expr {$gap / double($dbu)}] um is not its pin channel"
    }
    set regions [list ${bank}_pins [expr {([$upper yMin] + [$lower yMax]) / 2}]]
    if {$index < 6} {
      set next [[lindex $banks [expr {$index + 2}]] getBBox]
      lappend regions ${bank}_gap [expr {([$next yMin] + [$upper yMax]) / 2}]
    }
    foreach {region y} $regions {
      foreach sixth {1 3 5} {
        set x [expr {round([$lower xMin] + $sixth * [$lower dx] / 6.0)}]
        lappend points [list $region $x $y]
      }
    }
  }
  return $points
}

# ------------------------------------------------------------------------------
# Groups at their points
# ------------------------------------------------------------------------------
set prefix $::env(SPARE_PREFIX)
set limit $::env(SPARE_LEAF_SINKS)

set ::spare_registers {}
foreach inst [$block getInsts] {
  if {[spare_is_flop $inst] && ![string match ${prefix}* [$inst getName]]} {
    lappend ::spare_registers $inst
  }
}

proc spare_nearest_register {x y} {
  set nearest ""
  foreach inst $::spare_registers {
    set distance [spare_distance [$inst getBBox] $x $y]
    if {$nearest eq "" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  return $nearest
}

# Clock port of the register nearest a flop
proc spare_flop_port {flop} {
  set box [$flop getBBox]
  set register [spare_nearest_register [$box xCenter] [$box yCenter]]
  set port [lindex [spare_clock_root [[$register findITerm CLK] getNet]] 0]
  if {$port eq ""} {
    utl::error FLW 977 "clock of [$register getName] does not trace back to a port"
  }
  return $port
}

# Groups created at the points, tied and legalized, as {name cells tie_nets}
# Whether a region's groups go in before the tree: those of
# SPARE_TREE_REGIONS with their flops on the clock port, those of
# SPARE_EARLY_REGIONS with their flops' clocks left for after the tree
proc spare_region_in {region setting} {
  if {![info exists ::env($setting)]} {
    return 0
  }
  foreach pattern $::env($setting) {
    if {[string match $pattern $region]} {
      return 1
    }
  }
  return 0
}

proc spare_before_tree {region} {
  expr {[spare_region_in $region SPARE_TREE_REGIONS] || [spare_region_in $region SPARE_EARLY_REGIONS]}
}

proc spare_create_groups {stage} {
  set block [ord::get_db_block]
  set prefix $::env(SPARE_PREFIX)
  set points {}
  foreach point [spare_points_$::env(SPARE_REGIONS)] {
    if {[spare_before_tree [lindex $point 0]] == ($stage eq "tree")} {
      lappend points $point
    }
  }
  if {[llength $points] == 0} {
    return {}
  }

  # Every placed cell is locked while the groups are legalized, so that
  # only the new cells move
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  set groups {}
  set group -1
  foreach point [spare_points_$::env(SPARE_REGIONS)] {
    lassign $point region x y
    incr group
    if {[spare_before_tree $region] != ($stage eq "tree")} {
      continue
    }
    set name [format "%sg%02d" $prefix $group]
    set cells {}
    foreach {role master_name} $::env(SPARE_GROUP_CELLS) {
      set inst [odb::dbInst_create $block [spare_master $master_name] ${name}_$role]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend cells $inst
    }

    # Ties: every logic input low, the flop's reset high
    set tie_net ""
    set tie_loads 0
    set tie_count 0
    set high_net [odb::dbNet_create $block ${name}_tie_high]
    set tie_nets [list $high_net]
    set high [odb::dbInst_create $block [spare_master $::env(SPARE_TIE_HIGH)] ${name}_tiehi]
    $high setLocation $x $y
    $high setPlacementStatus PLACED
    [$high findITerm $::env(SPARE_TIE_HIGH_PIN)] connect $high_net
    set ties [list $high]
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[spare_is_flop $inst] && $pin eq "CLK"} {
          continue
        }
        if {[spare_is_flop $inst] && $pin eq "RESET_B"} {
          $iterm connect $high_net
          continue
        }
        if {[[$inst getMaster] getName] eq $::env(SPARE_DIODE)} {
          continue
        }
        if {$tie_net eq "" || $tie_loads == $::env(SPARE_TIE_FANOUT)} {
          set tie_net [odb::dbNet_create $block ${name}_tie_low_$tie_count]
          lappend tie_nets $tie_net
          set low [odb::dbInst_create $block [spare_master $::env(SPARE_TIE_LOW)] ${name}_tielo_$tie_count]
          $low setLocation $x $y
          $low setPlacementStatus PLACED
          [$low findITerm $::env(SPARE_TIE_LOW_PIN)] connect $tie_net
          lappend ties $low
          incr tie_count
          set tie_loads 0
        }
        $iterm connect $tie_net
        incr tie_loads
      }
    }
    lappend groups [list $name [concat $cells $ties] $tie_nets $region]
  }

  # The flops are legalized first, nearest their points, and the smaller
  # cells round them after
  global_connect
  set waiting {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [string match ${prefix}* [$inst getName]]
        && ![spare_is_flop $inst]} {
      $inst setPlacementStatus UNPLACED
      lappend waiting $inst
    }
  }
  detailed_placement
  foreach inst $waiting {
    $inst setPlacementStatus PLACED
  }
  set flops {}
  foreach inst [$block getInsts] {
    if {[spare_is_flop $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend flops $inst
    }
  }
  detailed_placement
  check_placement
  foreach inst [concat $locked $flops] {
    $inst setPlacementStatus PLACED
  }

  foreach entry $groups {
    lassign $entry name cells tie_nets
    foreach inst $cells {
      $inst setPlacementStatus FIRM
      if {![spare_is_flop $inst]} {
        $inst setDoNotTouch 1
      }
    }
  }
  return $groups
}

# Tie nets of a group kept from repair
proc spare_keep_ties {name} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[string match ${name}_tie_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}

# ------------------------------------------------------------------------------
# Before the tree
# ------------------------------------------------------------------------------
# The tree builder refuses a dont_touch flop, so the flops stay free until
# the tree is built.
if {$::spare_stage eq "tree"} {
  set groups [spare_create_groups tree]
  foreach entry $groups {
    lassign $entry name cells tie_nets region
    set flop [$block findInst ${name}_$::env(SPARE_FLOP_ROLE)]
    if {[spare_region_in $region SPARE_TREE_REGIONS]} {
      [$flop findITerm CLK] connect [[$block findBTerm [spare_flop_port $flop]] getNet]
    }
    spare_keep_ties $name
  }
  utl::info FLW 978 "[llength $groups] spare groups placed before the clock tree"
  return
}

# ------------------------------------------------------------------------------
# Branches of the far flops
# ------------------------------------------------------------------------------
proc spare_group_regions {} {
  set regions {}
  set group 0
  foreach point [spare_points_$::env(SPARE_REGIONS)] {
    dict set regions [format "%sg%02d" $::env(SPARE_PREFIX) $group] [lindex $point 0]
    incr group
  }
  return $regions
}

# Nearest free row place for a single-height cell, searched within
# SPARE_BRANCH_SEARCH um. Rows inside placement blockages count, since the
# branches of the die-edge port strips run through the blocked center
# channels.
proc spare_free_place {inst x y} {
  set block [ord::get_db_block]
  set search [expr {$::env(SPARE_BRANCH_SEARCH) * [$block getDbUnitsPerMicron]}]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set boxes {}
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] eq "NONE" || [$other getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMax] > $x - $search - $width && [$box xMin] < $x + $search + $width
        && [$box yMax] > $y - $search - $height && [$box yMin] < $y + $search + $height} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set places {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] - [$row_box yMin] != $height || abs([$row_box yMin] - $y) > $search} {
      continue
    }
    set step [$row getSpacing]
    set first [expr {max([$row_box xMin], $x - $search)}]
    set first [expr {[$row_box xMin] + (($first - [$row_box xMin] + $step - 1) / $step) * $step}]
    for {set place $first} {$place + $width <= min([$row_box xMax], $x + $search)} {incr place $step} {
      lappend places [list [expr {abs($place - $x) + abs([$row_box yMin] - $y)}] $place [$row_box yMin] [$row getOrient]]
    }
  }
  foreach candidate [lsort -integer -index 0 $places] {
    lassign $candidate distance place_x place_y orient
    set free 1
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 < $place_x + $width && $x1 > $place_x && $y0 < $place_y + $height && $y1 > $place_y} {
        set free 0
        break
      }
    }
    if {$free} {
      $inst setOrient $orient
      $inst setLocation $place_x $place_y
      $inst setPlacementStatus FIRM
      return
    }
  }
  utl::error FLW 935 "no free place within $::env(SPARE_BRANCH_SEARCH) um of ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) for [$inst getName]"
}

# Hard placement blockages cut round the given cells, so that the cells lie
# outside every one
proc spare_open_blockages {insts} {
  set block [ord::get_db_block]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} {
      continue
    }
    set box [$blockage getBBox]
    set pieces [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    set cut 0
    foreach inst $insts {
      set cell [$inst getBBox]
      lassign [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]] cx0 cy0 cx1 cy1
      set next {}
      foreach piece $pieces {
        lassign $piece x0 y0 x1 y1
        if {$cx1 <= $x0 || $cx0 >= $x1 || $cy1 <= $y0 || $cy0 >= $y1} {
          lappend next $piece
          continue
        }
        set cut 1
        foreach part [list [list $x0 $y0 $x1 $cy0] [list $x0 $cy1 $x1 $y1] \
                           [list $x0 [expr {max($y0, $cy0)}] $cx0 [expr {min($y1, $cy1)}]] \
                           [list $cx1 [expr {max($y0, $cy0)}] $x1 [expr {min($y1, $cy1)}]]] {
          lassign $part px0 py0 px1 py1
          if {$px1 > $px0 && $py1 > $py0} {
            lappend next $part
          }
        }
      }
      set pieces $next
    }
    if {!$cut} {
      continue
    }
    set density [$blockage getMaxDensity]
    set corner "([expr {[$box xMin] / 1000.0}], [expr {[$box yMin] / 1000.0}])"
    odb::dbBlockage_destroy $blockage
    foreach piece $pieces {
      set opened [odb::dbBlockage_create $block {*}$piece]
      if {$density > 0} {
        $opened setMaxDensity $density
      }
    }
    utl::info FLW 937 "placement blockage at $corner cut into [llength $pieces] pieces round the spare branches"
  }
}

# A branch of buffers along the path from the nearest pin of the tree net to
# the flop, first across and then along the flop's column: one at the tap,
# and one SPARE_BRANCH_END um from each end of the path, so that no branch
# cell stands farther from a spare group than the tap and the flop do. A
# shorter path takes the last one or two cells of SPARE_BRANCH_CELLS. The tree
# builder does not balance the branch: an unused spare flop has no timed
# path, and a change that uses one times it. Returns the new nets.
proc spare_branch {flop net name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flop_box [$flop getBBox]
  set flop_x [$flop_box xCenter]
  set flop_y [$flop_box yCenter]
  set best ""
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set distance [spare_distance $box $flop_x $flop_y]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set tap_x [$box xCenter]
      set tap_y [$box yCenter]
    }
  }
  set across [expr {abs($flop_x - $tap_x)}]
  set end [expr {$::env(SPARE_BRANCH_END) * $dbu}]
  set places [list 0]
  if {$best > $end} {
    lappend places $end
  }
  if {$best - $end > $end} {
    lappend places [expr {$best - $end}]
  }
  set suffix [string range $name [string length $::env(SPARE_PREFIX)] end]
  set input $net
  set kept {}
  set nets {}
  set index 0
  foreach along $places master_name [lrange $::env(SPARE_BRANCH_CELLS) end-[expr {[llength $places] - 1}] end] {
    if {$along <= $across} {
      set x [expr {$tap_x + ($flop_x > $tap_x ? $along : -$along)}]
      set y $tap_y
    } else {
      set x $flop_x
      set y [expr {$tap_y + ($flop_y > $tap_y ? 1 : -1) * ($along - $across)}]
    }
    set buffer [odb::dbInst_create $block [spare_master $master_name] clkbuf_branch_${suffix}_$index]
    spare_free_place $buffer $x $y
    if {$index == [llength $places] - 1} {
      set output [odb::dbNet_create $block [spare_branch_net_name $name]]
    } else {
      set output [odb::dbNet_create $block [spare_branch_net_name $name]_$index]
    }
    $output setSigType CLOCK
    lappend nets $output
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    lappend kept $buffer $output
    set input $output
    incr index
  }
  [$flop findITerm CLK] connect $input
  foreach object $kept {
    $object setDoNotTouch 1
  }
  spare_open_blockages [lmap {buffer output} $kept {set buffer}]
  utl::info FLW 936 "[$flop getName]: branch of $index buffers from [$net getName], [expr {$best / double($dbu)}] um"
  return $nets
}

# ------------------------------------------------------------------------------
# Tree nets
# ------------------------------------------------------------------------------
# Clock nets driven by a tree cell, traced back to a clock port without a
# clock gate or an odd number of inverters, as {leaves branches}, each entry
# {net port pin_boxes}. Leaves come first; a branch net serves where no leaf
# with a free sink is near, since its stronger driver keeps the edge sharp
# over the longer wire.
proc spare_tree_nets {} {
  set leaves {}
  set branches {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [spare_driver $net]
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $::env(SPARE_TREE_CELLS)} {
      continue
    }
    set boxes {}
    set terminal 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in $::env(SPARE_TREE_CELLS)} {
        set terminal 0
      }
      lappend boxes [$iterm getBBox]
    }
    lassign [spare_clock_root $net] port gated inverted
    if {$port eq "" || $gated || $inverted} {
      continue
    }
    if {$terminal} {
      lappend leaves [list $net $port $boxes]
    } else {
      lappend branches [list $net $port $boxes]
    }
  }
  return [list $leaves $branches]
}

# Nearest pin of a tree net of the flop's clock with a free sink, as {net
# distance}, leaves first and branch nets where no leaf lies within reach
proc spare_nearest_tree_net {flop tree_nets reach} {
  set port [spare_flop_port $flop]
  set box [$flop getBBox]
  set leaf ""
  set best ""
  foreach nets $tree_nets {
    foreach candidate $nets {
      lassign $candidate net leaf_port boxes
      if {$leaf_port ne $port || [spare_sinks $net] >= $::env(SPARE_LEAF_SINKS)} {
        continue
      }
      foreach pin $boxes {
        set distance [spare_distance $pin [$box xCenter] [$box yCenter]]
        if {$leaf eq "" || $distance < $best} {
          set leaf $net
          set best $distance
        }
      }
    }
    if {$leaf ne "" && $best <= $reach} {
      break
    }
  }
  return [list $leaf $best]
}

proc spare_branch_net_name {group} {
  return clknet_branch_[string range $group [string length $::env(SPARE_PREFIX)] end]
}

# ------------------------------------------------------------------------------
# Branches, in the routed ECO
# ------------------------------------------------------------------------------
# The flops of SPARE_BRANCH_REGIONS that no tree net reaches are left without
# a clock until the first routed ECO round, which sources this file with
# spare_stage "branch" and routes the nets in spare_branch_nets again. Built
# before global routing, the branches moved the routes and repairs that
# followed, and the ECO then took 1,222 more buffers.
if {$::spare_stage eq "branch"} {
  set ::spare_branch_nets {}
  set tree_nets [spare_tree_nets]
  foreach inst [$block getInsts] {
    if {![string match ${prefix}*_$::env(SPARE_FLOP_ROLE) [$inst getName]]
        || [[$inst findITerm CLK] getNet] ne "NULL"} {
      continue
    }
    set group [string range [$inst getName] 0 end-[string length _$::env(SPARE_FLOP_ROLE)]]
    lassign [spare_nearest_tree_net $inst $tree_nets 0] leaf best
    if {$leaf eq ""} {
      utl::error FLW 938 "no tree net with a free sink for [$inst getName]"
    }
    $inst setDoNotTouch 0
    lappend ::spare_branch_nets $leaf {*}[spare_branch $inst $leaf $group]
    $inst setDoNotTouch 1
    set net [[$inst findITerm CLK] getNet]
    lassign [spare_clock_root $net] port gated inverted
    if {$port eq "" || $gated || $inverted || [$net getName] ne [spare_branch_net_name $group]} {
      utl::error FLW 979 "[$inst getName] is on [$net getName], not on an ungated, uninverted branch of the tree"
    }
  }
  return
}

# ------------------------------------------------------------------------------
# After the tree: groups, leaves of the flops
# ------------------------------------------------------------------------------
# Flops without a clock: those of the groups created now and of the early
# regions
spare_create_groups route
set groups {}
foreach inst [$block getInsts] {
  if {[string match ${prefix}*_$::env(SPARE_FLOP_ROLE) [$inst getName]]
      && [[$inst findITerm CLK] getNet] eq "NULL"} {
    lappend groups [list [string range [$inst getName] 0 end-[string length _$::env(SPARE_FLOP_ROLE)]]]
  }
}
set regions [spare_group_regions]
if {[llength $groups] > 0} {
  set tree_nets [spare_tree_nets]

  # A flop with no tree net within reach is removed, since its clock wire
  # would break the slew limit, or in SPARE_BRANCH_REGIONS left for its
  # branch
  set reach [expr {$::env(SPARE_LEAF_REACH) * $dbu}]
  set removed 0
  set branched 0
  foreach entry $groups {
    set flop [$block findInst [lindex $entry 0]_$::env(SPARE_FLOP_ROLE)]
    lassign [spare_nearest_tree_net $flop $tree_nets $reach] leaf best
    if {$leaf ne "" && $best <= $reach} {
      [$flop findITerm CLK] connect $leaf
    } elseif {[spare_region_in [dict get $regions [lindex $entry 0]] SPARE_BRANCH_REGIONS]} {
      incr branched
    } else {
      utl::warn FLW 974 "no leaf of [spare_flop_port $flop] with a free sink within $::env(SPARE_LEAF_REACH) um of [$flop getName]: the group has no flop"
      foreach iterm [$flop getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 0
        }
      }
      odb::dbInst_destroy $flop
      incr removed
    }
  }
  foreach entry $groups {
    spare_keep_ties [lindex $entry 0]
  }
  utl::info FLW 978 "[llength $groups] spare groups placed after the clock tree, $removed without a flop, $branched left for a branch of their own"
}

# ------------------------------------------------------------------------------
# Leaves checked, spares kept from repair, places recorded
# ------------------------------------------------------------------------------
# A flop left for its branch is recorded on the net that the branch will end
# in.
set record [open $::env(RESULTS_DIR)/spare_cells.txt w]
puts $record "# Spare cells as placed (spare_cells.tcl)"
puts $record [format "%-24s %-18s %10s %10s %-6s %-12s %s" instance master x_um y_um orient region clock_net]
set groups 0
foreach point [spare_points_$::env(SPARE_REGIONS)] {
  set region [lindex $point 0]
  set name [format "%sg%02d" $prefix $groups]
  incr groups
  set flop [$block findInst ${name}_$::env(SPARE_FLOP_ROLE)]
  if {$flop ne "NULL"} {
    set leaf [[$flop findITerm CLK] getNet]
    if {$leaf eq "NULL" && [spare_region_in $region SPARE_BRANCH_REGIONS]} {
      set clock_net [spare_branch_net_name $name]
    } else {
      set driver [spare_driver $leaf]
      lassign [spare_clock_root $leaf] port gated inverted
      if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $::env(SPARE_TREE_CELLS)
          || $port eq "" || $gated || $inverted || [spare_sinks $leaf] > $limit} {
        utl::error FLW 979 "$name's flop is on [$leaf getName], not on an ungated, uninverted tree net of at most $limit sinks"
      }
      set clock_net [$leaf getName]
    }
  }
  set found 0
  foreach inst [$block getInsts] {
    if {![string match ${name}_* [$inst getName]]} {
      continue
    }
    incr found
    $inst setDoNotTouch 1
    set origin [$inst getLocation]
    puts $record [format "%-24s %-18s %10.3f %10.3f %-6s %-12s %s" [$inst getName] \
      [[$inst getMaster] getName] [expr {[lindex $origin 0] / double($dbu)}] \
      [expr {[lindex $origin 1] / double($dbu)}] [$inst getOrient] $region \
      [expr {$inst eq $flop ? $clock_net : "-"}]]
  }
  if {$found == 0} {
    utl::error FLW 976 "spare group $name of region $region is missing"
  }
}
close $record
utl::info FLW 975 "$groups spare groups kept and recorded"
orfs_write_db $::env(RESULTS_DIR)/4_2_spares.odb
