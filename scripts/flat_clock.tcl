# ==============================================================================
# flat_clock.tcl : core clock insertion and skew across both levels
# ==============================================================================

set check_title "flat clock"
source [file join [file dirname [info script]] check_inputs.tcl]

# Liberty of one corner. The timing views of hardened partitions are left
# out, because their netlists stand in for them.
proc read_corner_liberty {corner} {
  set partitions [expr {[dict exists $::settings PARTITION_MASTERS] ? [dict get $::settings PARTITION_MASTERS] : ""}]
  foreach path [setting [string toupper $corner]_LIB_FILES] {
    set view 0
    foreach master $partitions {
      if {[string match "${master}_*" [file tail $path]]} {
        set view 1
      }
    }
    if {!$view} {
      read_liberty [require_file $path]
    }
  }
}

read_settings $::env(FLAT_CLOCK_SETTINGS)

# ==============================================================================
# Netlist and parasitics of one level
# ==============================================================================
# The netlist is written here even where the flow wrote one, because the
# flow's leaves out the antenna diodes that its SPEF connects.
if {$::env(FLAT_CLOCK_STEP) eq "level"} {
  read_corner_liberty slow
  read_db [require_file $::env(FLAT_CLOCK_LAYOUT)]

  # Fill and decap cells
  set spacers {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] eq "CORE_SPACER"} {
        lappend spacers [$master getName]
      }
    }
  }
  write_verilog -remove_cells $spacers $::env(FLAT_CLOCK_NETLIST)

  # A routed layout is extracted, a placed one estimated from its placement
  if {$::env(FLAT_CLOCK_SPEF) ne ""} {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getWire] ne "NULL"} {
        set routed 1
        break
      }
    }
    if {$routed} {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file [require_file [setting RCX_RULES]]
      write_spef $::env(FLAT_CLOCK_SPEF)
    } else {
      source [require_file [setting PLATFORM_DIR]/setRC.tcl]
      estimate_parasitics -placement -spef_file $::env(FLAT_CLOCK_SPEF)
    }
  }
  exit 0
}

# ==============================================================================
# Cluster with the slot netlists, at one corner
# ==============================================================================
set corner      $::env(FLAT_CLOCK_CORNER)
set clock_name  $::env(FLAT_CLOCK_NAME)
set sram_master [setting SRAM_MASTER]
set partitions  [setting PARTITION_MASTERS]

read_corner_liberty $corner
foreach path $::env(FLAT_CLOCK_NETLISTS) {
  read_verilog [require_file $path]
}
link_design -hier [setting DESIGN_NAME]

# One partition master, every instance linked as its netlist and not as an
# empty box
if {[llength $partitions] != 1} {
  read_fail "one partition master expected, PARTITION_MASTERS is '$partitions'"
}
set partition_cells [get_cells -quiet -filter "ref_name == $partitions" *]
if {![llength $partition_cells]} {
  read_fail "no instance of $partitions in [setting DESIGN_NAME]"
}
foreach cell $partition_cells {
  if {![get_property $cell is_hierarchical]} {
    read_fail "[get_full_name $cell] is linked as a leaf cell, not as the $partitions netlist"
  }
}

# Functional mode: scan_en and test_mode held at 0
set ::SIGNOFF_MODE func
read_sdc [require_file [setting SDC_FILE]]
read_spef [require_file $::env(FLAT_CLOCK_TOP_SPEF)]
foreach cell $partition_cells {
  read_spef -path [get_full_name $cell] [require_file $::env(FLAT_CLOCK_PARTITION_SPEF)]
}
set_propagated_clock [all_clocks]

set clock [get_clocks -quiet $clock_name]
if {[llength $clock] != 1} {
  read_fail "no clock $clock_name in [setting SDC_FILE]"
}

# ==============================================================================
# Clock arrivals
# ==============================================================================
# Late arrival of the rising source edge at a pin, with the derates of the
# SDC; empty where that edge does not reach the pin
proc late_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set pattern "\\($::clock_name \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)"
  if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
    return ""
  }
  set times {}
  foreach time [list $rise_late $fall_late] {
    if {[string is double -strict $time]} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [tcl::mathfunc::max {*}$times]
}

if {[llength [all_registers -fall_clock $clock -edge_triggered]]} {
  read_fail "registers on the falling edge of $clock_name, which this script does not time"
}

# Flip-flops, by the partition instance that holds them
set groups [list top {*}[lmap cell $partition_cells { get_full_name $cell }]]
foreach group $groups {
  set group_arrivals($group) {}
}
set flop_arrivals {}
set register_clock_pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]

# Unused spare flops (their Q drives nothing) are left out: their clock
# comes from the nearest tree net with a free sink, often a branch.
set spare_prefix $::env(FLAT_CLOCK_SPARE_PREFIX)
set spares_left_out 0
foreach pin $register_clock_pins {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq $sram_master} {
    continue
  }
  if {$spare_prefix ne "" && [string match ${spare_prefix}* [lindex [split [get_full_name $cell] /] end]]
      && ![llength [get_nets -quiet -of_objects [get_pins -quiet [get_full_name $cell]/Q]]]} {
    incr spares_left_out
    continue
  }
  set name [get_full_name $pin]
  set arrival [late_arrival $pin]
  if {$arrival eq ""} {
    read_fail "no $clock_name arrival at $name"
  }
  dict set flop_arrivals [get_full_name $cell] [list $name $arrival]
  set group top
  foreach partition [lrange $groups 1 end] {
    if {[string first "$partition/" $name] == 0} {
      set group $partition
    }
  }
  lappend group_arrivals($group) $arrival
}
foreach group $groups {
  if {![llength $group_arrivals($group)]} {
    read_fail "no flip-flop of $clock_name found in $group"
  }
}

# Clock pins of each partition, where the top hands over the clock
set partition_pins {}
foreach cell $partition_cells {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![llength [get_property $pin clocks]]} {
      continue
    }
    set arrival [late_arrival $pin]
    if {$arrival ne ""} {
      lappend partition_pins [list [get_full_name $pin] $arrival [get_full_name $cell]]
    }
  }
}

# ==============================================================================
# Parasitics of the clock network
# ==============================================================================
# Tie cells and nets renamed after a port have no parasitics at some stages.
# They carry no clock, so only drivers in the clock network must be annotated.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set partial {}
set listing ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set listing unannotated
    set unannotated_count $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set listing partial
    set partial_count $count
  } elseif {[regexp {^\s+(\S.*)$} $line -> name] && $listing ne ""} {
    dict set $listing [string trim $name] 1
  }
}
if {![info exists unannotated_count] || ![info exists partial_count]} {
  read_fail "cannot read the parasitic annotation report"
}

set clock_drivers 0
set clock_missing {}
foreach pin [get_fanin -to [get_nets -of_objects $register_clock_pins] -flat] {
  if {![sta::is_clock $pin]} {
    continue
  }
  if {[get_property $pin is_port]} {
    set driving [expr {[get_property $pin direction] eq "input"}]
  } else {
    set driving [expr {[get_property $pin direction] eq "output"}]
  }
  if {!$driving} {
    continue
  }
  incr clock_drivers
  set name [get_full_name $pin]
  if {[dict exists $unannotated $name] || [dict exists $partial $name]} {
    lappend clock_missing $name
  }
}
if {!$clock_drivers} {
  read_fail "no driver found in the $clock_name network"
}
if {[llength $clock_missing]} {
  read_fail "[llength $clock_missing] drivers of the $clock_name network lack parasitics, first [lindex $clock_missing 0]"
}

# ==============================================================================
# SRAM clock pins and their output registers
# ==============================================================================
set sram_rows {}
foreach cell [get_cells -quiet -filter "ref_name == $sram_master" *] {
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set registers {}
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    set register [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $flop_arrivals $register]} {
      dict set registers $register [lindex [dict get $flop_arrivals $register] 1]
    }
  }
  set register_arrivals [dict values $registers]
  set clocked 0
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    set arrival [late_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    incr clocked
    if {[llength $register_arrivals]} {
      set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
      lappend sram_rows [list [get_full_name $pin] $arrival [llength $register_arrivals] $mean [expr {$mean - $arrival}]]
    } else {
      lappend sram_rows [list [get_full_name $pin] $arrival 0 "" ""]
    }
  }
  if {!$clocked} {
    read_fail "[get_full_name $cell] has no clock pin on $clock_name"
  }
}

# ==============================================================================
# Report
# ==============================================================================
set insertion_limit $::env(FLAT_CLOCK_INSERTION_LIMIT)
set skew_limit      $::env(FLAT_CLOCK_SKEW_LIMIT)
set flops [dict values $flop_arrivals]
set by_arrival [lsort -real -index 1 $flops]
set latest     [lindex $by_arrival end]
set earliest   [lindex $by_arrival 0]
set insertion [lindex $latest 1]
set skew [expr {$insertion - [lindex $earliest 1]}]

set status 0
set verdicts {}
foreach {item figure limit} [list insertion $insertion $insertion_limit skew $skew $skew_limit] {
  if {$figure <= $limit} {
    set verdict PASS
  } else {
    set verdict FAIL
    set status 1
  }
  lappend verdicts [format "%s %-18s %.3f ns against %.3f ns" $verdict $item $figure $limit]
}

set out [open $::env(FLAT_CLOCK_REPORT) w]
foreach channel [list stdout $out] {
  puts $channel [format "%-24s %s" clock $clock_name]
  puts $channel [format "%-24s %s" corner $corner]
  puts $channel [format "%-24s %s" layouts $::env(FLAT_CLOCK_STAGES)]
  puts $channel [format "%-24s %s" arrivals "late, rising edge, SDC derates"]
  puts $channel [format "%-24s %d" flops [llength $flops]]
  puts $channel [format "%-24s %d" unused_spare_flops $spares_left_out]
  puts $channel [format "%-24s %d" clock_drivers $clock_drivers]
  puts $channel [format "%-24s %d" unannotated_drivers [expr {$unannotated_count + $partial_count}]]
  puts $channel [format "%-24s %.3f  %s" insertion_ns $insertion [lindex $latest 0]]
  puts $channel [format "%-24s %.3f  %s" earliest_ns [lindex $earliest 1] [lindex $earliest 0]]
  puts $channel [format "%-24s %.3f" skew_ns $skew]

  puts $channel ""
  puts $channel [format "%-24s %7s %9s %9s %9s" group flops min_ns mean_ns max_ns]
  foreach group $groups {
    set times $group_arrivals($group)
    puts $channel [format "%-24s %7d %9.3f %9.3f %9.3f" $group [llength $times] \
      [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::max {*}$times]]
  }

  puts $channel ""
  puts $channel [format "%-24s %10s %12s" partition_clock_pin arrival_ns inside_ns]
  foreach row $partition_pins {
    lassign $row pin arrival group
    set times $group_arrivals($group)
    set inside [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $arrival}]
    puts $channel [format "%-24s %10.3f %12.3f" $pin $arrival $inside]
  }

  puts $channel ""
  puts $channel [format "%-9s %-60s %10s" end flop_clock_pin arrival_ns]
  foreach flop [lrange $by_arrival 0 4] {
    puts $channel [format "%-9s %-60s %10.3f" earliest {*}$flop]
  }
  foreach flop [lreverse [lrange $by_arrival end-4 end]] {
    puts $channel [format "%-9s %-60s %10.3f" latest {*}$flop]
  }

  # The SRAM clocks lead their output registers on purpose and are not
  # part of the skew
  puts $channel ""
  puts $channel [format "%-44s %10s %9s %12s %8s" sram_clock_pin arrival_ns registers registers_ns lead_ns]
  foreach row $sram_rows {
    lassign $row pin arrival count mean lead
    if {$count} {
      puts $channel [format "%-44s %10.3f %9d %12.3f %8.3f" $pin $arrival $count $mean $lead]
    } else {
      puts $channel [format "%-44s %10.3f %9d %12s %8s" $pin $arrival 0 - -]
    }
  }

  puts $channel ""
  foreach line $verdicts {
    puts $channel $line
  }
}
close $out
exit $status
