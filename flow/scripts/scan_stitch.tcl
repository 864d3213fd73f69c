# ------------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by location
# ------------------------------------------------------------------------------
# SCAN_CHAINS lists, for each clock port, the scan port indexes of its chains
# (clk:0,1,2,3 joins scan_in[0] .. scan_out[0] and so on). A chain holds the
# flops of one clock only. A synchronizer's stages stay together and in
# order, so its first stage never ends a chain and feeds its second stage
# alone.

set block [ord::get_db_block]
set db [ord::get_db]

# ------------------------------------------------------------------------------
# First global placement
# ------------------------------------------------------------------------------
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# ------------------------------------------------------------------------------
# Scan flops and their clocks
# ------------------------------------------------------------------------------
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port of a clock pin, traced back through buffers, inverters and
# clock gates.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set next "NULL"
    foreach pin {CLK A} {
      set next [[$driver getInst] findITerm $pin]
      if {$next ne "NULL"} {
        break
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}
}

array set ::domain {}
set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
      utl::error FLW 920 "clock of [$inst getName] does not trace back to a port"
    }
    set ::domain($inst) $port
    lappend flops $inst
  }
}

# ------------------------------------------------------------------------------
# Units: single flops, or synchronizer stages in order
# ------------------------------------------------------------------------------
# The next flop of a flop is the one flop of its clock whose D is the only
# load of its Q.
proc next_stage {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set load [lindex $loads 0]
  set other [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || ![is_scan_flop $other]} {
    return ""
  }
  if {$::domain($other) ne $::domain($inst)} {
    return ""
  }
  return $other
}

# A first stage takes its D from a flop of another clock, or from a constant
# as in a reset synchronizer.
proc is_first_stage {inst} {
  if {[next_stage $inst] eq ""} {
    return 0
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  set driver [driver_iterm $net]
  if {$driver eq ""} {
    return 0
  }
  set source [$driver getInst]
  set master [$source getMaster]
  if {[string match *tie* [$master getName]]} {
    return 1
  }
  if {[is_scan_flop $source] && $::domain($source) ne $::domain($inst)} {
    return 1
  }
  return 0
}

array set taken {}
set units {}
foreach inst $flops {
  if {[info exists taken($inst)] || ![is_first_stage $inst]} {
    continue
  }
  set unit [list $inst]
  set taken($inst) 1
  set stage [next_stage $inst]
  while {$stage ne "" && ![info exists taken($stage)]} {
    lappend unit $stage
    set taken($stage) 1
    set stage [next_stage $stage]
  }
  lappend units $unit
}
set synchronizers [llength $units]
foreach inst $flops {
  if {![info exists taken($inst)]} {
    lappend units [list $inst]
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 921 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# The scan output port gets a net of its own, driven by a buffer from the
# last flop. A cell that drove only the old scan output (the constant of the RTL's
# placeholder, or a buffer of it) goes, and so does each cell behind it that
# is left driving nothing: a tie cell without a load would stay in the layout
# with a net that extraction does not annotate.
proc remove_dead_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal]} {
          return
        }
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {$loads == 0} {
      foreach driver $drivers {
        remove_dead_driver $driver
      }
      odb::dbNet_destroy $net
    }
  }
}

proc drive_scan_out {name inst} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old_net [$bterm getNet]
  set net [odb::dbNet_create $block "${name}_scan"]
  $bterm connect $net
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] {
        remove_dead_driver [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)] "${name}_scan_buffer"]
  [$buffer findITerm A] connect [output_net $inst]
  [$buffer findITerm X] connect $net
  lassign [centre $inst] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-10s %-6s %6s  %-40s %s" clock chain flops first last]

foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock indexes
  set indexes [split $indexes ,]
  set count [llength $indexes]

  set members {}
  set total 0
  foreach unit $units {
    if {$::domain([lindex $unit 0]) eq $clock} {
      lassign [centre [lindex $unit 0]] x y
      lappend members [list $unit $x $y]
      incr total [llength $unit]
    }
  }
  if {$total == 0} {
    utl::error FLW 922 "no scan flop is clocked by $clock"
  }

  # Columns of about equal flop count, west to east; each is walked as a
  # U: north along its west half, back south along its east half, so that
  # the chain starts and ends at the same end of the column.
  set members [lsort -integer -index 1 $members]
  set columns {}
  set column {}
  set filled 0
  set chain 0
  foreach member $members {
    lappend column $member
    incr filled [llength [lindex $member 0]]
    if {$chain < $count - 1 && $filled >= ($chain + 1) * $total / double($count)} {
      lappend columns $column
      set column {}
      incr chain
    }
  }
  lappend columns $column

  foreach column $columns index $indexes {
    set middle [lindex [lsort -integer -index 1 $column] [expr {[llength $column] / 2}] 1]
    set up {}
    set down {}
    foreach member $column {
      if {[lindex $member 1] < $middle} {
        lappend up $member
      } else {
        lappend down $member
      }
    }
    set ordered [concat [lsort -integer -index 2 $up] [lsort -integer -decreasing -index 2 $down]]

    set previous_net [port_net "scan_in\[$index\]"]
    set length 0
    set first ""
    set last ""
    foreach member $ordered {
      foreach inst [lindex $member 0] {
        [$inst findITerm SCD] connect $previous_net
        set previous_net [output_net $inst]
        if {$first eq ""} {
          set first $inst
        }
        set last $inst
        incr length
      }
    }
    drive_scan_out "scan_out\[$index\]" $last
    puts $report [format "%-10s %-6s %6d  %-40s %s" $clock $index $length [$first getName] [$last getName]]
  }
}

# Every scan flop must be on a chain.
set open 0
foreach inst $flops {
  if {[[$inst findITerm SCD] getNet] eq "NULL"} {
    incr open
  }
}
close $report
if {$open > 0} {
  utl::error FLW 923 "$open scan flops are on no chain; check SCAN_CHAINS"
}
utl::info FLW 924 "stitched [llength $flops] scan flops, $synchronizers synchronizers kept in order"
