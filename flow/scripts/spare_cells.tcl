# ------------------------------------------------------------------------------
# spare_cells.tcl : spare cell groups for metal-only changes
# ------------------------------------------------------------------------------
# Sourced before global routing, after the clock tree and its repair. Each
# group is created at a target point, legalized into free sites with every
# other cell locked, and then fixed and kept from every later repair. The
# group's flip-flop joins the nearest leaf net of the ungated tree of its
# clock that drives fewer than SPARE_LEAF_SINKS sinks. SPARE_REGIONS names the
# level's proc that returns the target points. Groups of SPARE_TREE_REGIONS
# go in before the clock tree instead (see below).

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Helpers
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

# Clock port of a clock net and whether a clock gate lies between them, as
# {port gated}, traced back through buffers, inverters and clock gates
proc spare_clock_root {net} {
  set gated 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gated]
      }
    }
    set driver [spare_driver $net]
    if {$driver eq ""} {
      return [list "" $gated]
    }
    set inst [$driver getInst]
    if {[$inst findITerm GATE] ne "NULL"} {
      set gated 1
    }
    set next "NULL"
    foreach pin {CLK A} {
      set next [$inst findITerm $pin]
      if {$next ne "NULL"} {
        break
      }
    }
    if {$next eq "NULL"} {
      return [list "" $gated]
    }
    set net [$next getNet]
  }
  return [list "" $gated]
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
# center channel, and two in each bank's pin channel at one and two thirds of
# its width. The SRAM column and the center channels hold no other group.
proc spare_points_cluster {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set slots {}
  set srams {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq $::env(SLOT_MASTER)} {
      lappend slots [$inst getBBox]
    } elseif {$name eq $::env(SRAM_MASTER)} {
      lappend srams [$inst getBBox]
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

  # Pin channels: the gap between the two SRAMs of each bank, counted from
  # the south
  set boxes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $srams]
  set channel [expr {$::env(SRAM_PIN_CHANNEL) * $dbu}]
  for {set bank 0} {$bank < 4} {incr bank} {
    set lower [lindex $boxes [expr {2 * $bank}]]
    set upper [lindex $boxes [expr {2 * $bank + 1}]]
    set gap [expr {[$upper yMin] - [$lower yMax]}]
    if {abs($gap - $channel) > 10 * $dbu} {
      utl::error FLW 973 "bank $bank: SRAM gap of [expr {$gap / double($dbu)}] um is not its pin channel"
    }
    set y [expr {([$upper yMin] + [$lower yMax]) / 2}]
    foreach third {1 2} {
      set x [expr {round([$lower xMin] + $third * [$lower dx] / 3.0)}]
      lappend points [list bank${bank}_pins $x $y]
    }
  }
  return $points
}

# ------------------------------------------------------------------------------
# Groups at their points
# ------------------------------------------------------------------------------
# The caller sets spare_stage: "tree" before the clock tree places only the
# groups of SPARE_TREE_REGIONS, whose flops join the clock port's net so that
# the tree reaches them (no leaf stands near those regions); "route" before
# global routing places the others and fixes them all.
set prefix $::env(SPARE_PREFIX)
set tree_regions [expr {[info exists ::env(SPARE_TREE_REGIONS)] ? $::env(SPARE_TREE_REGIONS) : ""}]
set points [spare_points_$::env(SPARE_REGIONS)]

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

# Every placed cell is locked while the groups are legalized, so that only
# the new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

set low_inputs $::env(SPARE_TIE_FANOUT)
set groups {}
set group -1
foreach point $points {
  lassign $point region x y
  incr group
  set name [format "%sg%02d" $prefix $group]
  set early [expr {$region in $tree_regions}]
  if {$::spare_stage eq "tree" && !$early} {
    continue
  }
  if {$::spare_stage eq "route" && $early} {
    set cells {}
    set tie_nets {}
    foreach inst [$block getInsts] {
      if {[string match ${name}_* [$inst getName]]} {
        lappend cells $inst
      }
    }
    foreach net [list ${name}_tie_high ${name}_tie_low_0 ${name}_tie_low_1 ${name}_tie_low_2 ${name}_tie_low_3] {
      if {[$block findNet $net] ne "NULL"} {
        lappend tie_nets [$block findNet $net]
      }
    }
    if {[llength $cells] == 0} {
      utl::error FLW 976 "group $name of region $region was not placed before the clock tree"
    }
    lappend groups [list $name $region $cells $tie_nets 1]
    continue
  }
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
      if {$tie_net eq "" || $tie_loads == $low_inputs} {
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
  lappend groups [list $name $region [concat $cells $ties] $tie_nets 0]
}
global_connect
detailed_placement
check_placement

foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Before the tree: flops on the clock port's net, cells fixed
# ------------------------------------------------------------------------------
# The tree builder refuses a dont_touch flop, so the flops stay free until
# the tree is built.
if {$::spare_stage eq "tree"} {
  foreach entry $groups {
    lassign $entry name region cells tie_nets
    set flop [$block findInst ${name}_$::env(SPARE_FLOP_ROLE)]
    set box [$flop getBBox]
    set register [spare_nearest_register [$box xCenter] [$box yCenter]]
    set port [lindex [spare_clock_root [[$register findITerm CLK] getNet]] 0]
    if {$port eq ""} {
      utl::error FLW 977 "clock of [$register getName] does not trace back to a port"
    }
    [$flop findITerm CLK] connect [[$block findBTerm $port] getNet]
    foreach inst $cells {
      $inst setPlacementStatus FIRM
      if {$inst ne $flop} {
        $inst setDoNotTouch 1
      }
    }
    foreach net $tie_nets {
      $net setDoNotTouch 1
    }
  }
  utl::info FLW 978 "[llength $groups] spare groups placed before the clock tree"
  return
}

# ------------------------------------------------------------------------------
# Clocks of the spare flops
# ------------------------------------------------------------------------------
# Leaf nets of the ungated trees: driven by a tree buffer or inverter, with a
# flop's clock pin among the loads, traced back to a clock port without a
# clock gate
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [spare_driver $net]
  if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $::env(SPARE_TREE_CELLS)} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [spare_is_flop [$iterm getInst]]} {
      incr flops
    }
  }
  if {$flops == 0} {
    continue
  }
  lassign [spare_clock_root $net] port gated
  if {$port ne "" && !$gated} {
    lappend leaves [list $net $port [[$driver getInst] getBBox]]
  }
}

set record [open $::env(RESULTS_DIR)/spare_cells.txt w]
puts $record "# Spare cells as placed before global routing (spare_cells.tcl)"
puts $record [format "%-24s %-18s %10s %10s %-6s %-12s %s" instance master x_um y_um orient region clock_net]
set limit $::env(SPARE_LEAF_SINKS)
foreach entry $groups {
  lassign $entry name region cells tie_nets early
  set flop [$block findInst ${name}_$::env(SPARE_FLOP_ROLE)]
  set box [$flop getBBox]
  set x [$box xCenter]
  set y [$box yCenter]

  # A leaf of the clock of the nearest functional register
  if {$early} {
    set leaf [[$flop findITerm CLK] getNet]
    lassign [spare_clock_root $leaf] port gated
    if {$port eq "" || $gated || [spare_sinks $leaf] > $limit} {
      utl::error FLW 979 "the tree left $name's flop on [$leaf getName], not on an ungated leaf"
    }
  } else {
    set register [spare_nearest_register $x $y]
    set port [lindex [spare_clock_root [[$register findITerm CLK] getNet]] 0]
    set leaf ""
    foreach candidate $leaves {
      lassign $candidate net leaf_port driver_box
      if {$leaf_port ne $port || [spare_sinks $net] >= $limit} {
        continue
      }
      set distance [spare_distance $driver_box $x $y]
      if {$leaf eq "" || $distance < $best} {
        set leaf $net
        set best $distance
      }
    }
    if {$leaf eq ""} {
      utl::error FLW 974 "no leaf net of $port with fewer than $limit sinks for $name"
    }
    [$flop findITerm CLK] connect $leaf
  }

  foreach inst $cells {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    set origin [$inst getLocation]
    puts $record [format "%-24s %-18s %10.3f %10.3f %-6s %-12s %s" [$inst getName] \
      [[$inst getMaster] getName] [expr {[lindex $origin 0] / double($dbu)}] \
      [expr {[lindex $origin 1] / double($dbu)}] [$inst getOrient] $region \
      [expr {$inst eq $flop ? [$leaf getName] : "-"}]]
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
}
close $record
utl::info FLW 975 "[llength $groups] spare groups placed"

orfs_write_db $::env(RESULTS_DIR)/4_2_spares.odb
