# ==============================================================================
# pair_timing.tcl : test top port and edge slack, models or flat
# ==============================================================================
# PAIR_RUN is model (the routed pair with the cluster views) or flat (the
# pair netlist with both clusters' and all slots' netlists and parasitics).
# Both runs read the same SDC in one mode (PAIR_MODE) at one corner, and
# write the same table of slacks, which pair_check.py judges. The model run
# also names the cluster pin behind each port without a timed path, and the
# flat run the clock arrival at each cluster's own registers and the worst
# path over the whole netlist.

set check_title "pair timing"
source [file join [file dirname [info script]] check_inputs.tcl]

set run    [require_env PAIR_RUN]
set corner [require_env PAIR_CORNER]
set mode   [require_env PAIR_MODE]
set top    [require_env PAIR_TOP]
if {$mode ni {func shift capture}} {
  read_fail "PAIR_MODE is '$mode', not func, shift or capture"
}
set ::env(CORNERS) $corner
require_file [require_env CLUSTER_VIEWS]/aplite_cluster_$corner.lib

# ==============================================================================
# Design
# ==============================================================================
foreach path [require_env PAIR_LIBERTY] {
  read_liberty [require_file $path]
}

if {$run eq "model"} {
  read_db [require_file [require_env PAIR_LAYOUT]]
  read_spef [require_file [require_env PAIR_SPEF]]
} elseif {$run eq "flat"} {
  foreach path [require_env PAIR_NETLISTS] {
    read_verilog [require_file $path]
  }
  link_design -hier $top

  # Each hardened instance, found by its master, gets its level's SPEF
  read_spef [require_file [require_env PAIR_SPEF]]
  set partitions {}
  foreach {master spef} [require_env PAIR_PARTITION_SPEFS] {
    set cells [get_cells -quiet -hierarchical -filter "ref_name == $master" *]
    if {![llength $cells]} {
      read_fail "no instance of $master in the flat netlist"
    }
    foreach cell $cells {
      if {![get_property $cell is_hierarchical]} {
        read_fail "[get_full_name $cell] is linked as a leaf cell, not as the $master netlist"
      }
      read_spef -path [get_full_name $cell] [require_file $spef]
      dict lappend partitions $master [get_full_name $cell]
    }
    puts "pair timing: $master parasitics on [llength $cells] instances"
  }
} else {
  read_fail "PAIR_RUN is '$run', not model or flat"
}

# The mode behind the tree
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc [require_file [require_env PAIR_SDC]]
set_propagated_clock [all_clocks]

# ==============================================================================
# Cluster exceptions
# ==============================================================================
# The flat run times the clusters' insides, so it takes the cluster's own
# crossing bounds and the hold checks that they remove, and its multicycle
# paths, from the crossings and read word sections of the cluster's
# constraints, on each instance. Those sections are read at the grade and in
# the mode of the run with each cell pattern under the instance. The test
# top's clocks are the clusters' clocks under the same names.
namespace eval ::cluster_sdc {
  variable instance ""
  variable count 0
}

proc ::cluster_sdc::get_cells {args} {
  variable instance
  set patterns [lmap pattern [lindex $args end] { string cat $instance / $pattern }]
  ::get_cells {*}[lrange $args 0 end-1] $patterns
}

proc ::cluster_sdc::set_max_delay {args} {
  variable count
  incr count
  ::set_max_delay {*}$args
}

proc ::cluster_sdc::set_false_path {args} {
  variable count
  incr count
  ::set_false_path {*}$args
}

proc ::cluster_sdc::set_multicycle_path {args} {
  variable count
  incr count
  ::set_multicycle_path {*}$args
}

set cluster_exceptions 0
if {$run eq "flat"} {
  set path [require_file [require_env CLUSTER_SDC]]
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set section {}
  foreach heading {"# Crossings between core_clk and ring_clk" "# Read word of a ring access"} {
    set title [lsearch -exact $lines $heading]
    if {$title < 0} {
      read_fail "no section '[string range $heading 2 end]' in $path"
    }
    foreach line [lrange $lines [expr {$title + 2}] end] {
      if {[string match "# ----*" $line]} {
        break
      }
      lappend section $line
    }
  }
  set ::cluster_sdc::sdc_grade [require_env APLITE_GRADE]
  set ::cluster_sdc::sdc_mode $mode
  foreach cluster [dict get $partitions aplite_cluster] {
    set ::cluster_sdc::instance $cluster
    set before $::cluster_sdc::count
    if {[catch {namespace eval ::cluster_sdc [join $section "\n"]} message]} {
      read_fail "the crossings and read word sections of $path on $cluster: $message"
    }
    if {$::cluster_sdc::count == $before} {
      read_fail "the crossings and read word sections of $path set no exception on $cluster"
    }
    puts "pair timing: [expr {$::cluster_sdc::count - $before}] exceptions of $path on $cluster"
  }
  set cluster_exceptions $::cluster_sdc::count
}

# Drivers without parasitics, fully or in part, are listed; the judge
# accepts none
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set drivers {}
set listing 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set unannotated_count $count
    set listing 1
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set partial_count $count
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)\s*$} $line -> name]} {
    lappend drivers $name
  }
}
if {![info exists unannotated_count] || ![info exists partial_count]} {
  read_fail "cannot read the parasitic annotation report"
}
set unannotated [expr {$unannotated_count + $partial_count}]
if {[llength $drivers] != $unannotated} {
  read_fail "$unannotated drivers without parasitics counted, [llength $drivers] listed"
}

# An output on no net or on a net without loads, such as a spare cell's or
# the tie of a spare group without a flop, drives nothing to annotate
set open_outputs 0
set loaded {}
foreach name $drivers {
  set pin [get_pins -quiet $name]
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $pin] == 1 && (![llength $net]
      || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
    incr open_outputs
  } else {
    lappend loaded $name
  }
}
set drivers $loaded
set unannotated [llength $drivers]

# ==============================================================================
# Paths
# ==============================================================================
# A path that ends at an input whose arcs a case-analysis constant stops,
# such as the test-mode side of a reset root in func, meets no check there
# and has no counterpart in a view, so the rows leave it out. It still counts
# in the worst slack over all paths.
proc checked_end {end} {
  set pin [get_property $end endpoint]
  if {[get_property $pin is_port]} {
    return 1
  }
  set cell [get_cells -of_objects $pin]
  expr {[get_property $cell is_sequential] || [get_property $cell is_macro] || [get_property $cell is_clock_gate]}
}

# Worst slack of the checked paths that match the options, empty where none
# does. The worst path of each group is looked at first, and all paths only
# where one of those meets no check.
proc worst_slack {delay args} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
  set unchecked 0
  foreach end $ends {
    if {![checked_end $end]} {
      set unchecked 1
    }
  }
  if {$unchecked} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 {*}$args]
  }
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {[checked_end $end] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc slack_text {slack} {
  expr {$slack eq "" ? "none" : [format %.4f $slack]}
}

# Nets across the shared edge: from an output of the north cluster to an
# input of the south one, named after the south pin
set rows {}
foreach pin [get_pins -quiet u_north/* -filter "direction == output"] {
  set net [get_nets -of_objects $pin]
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set name [get_full_name $load]
    if {[string match u_south/* $name]} {
      lappend rows [list edge [string range $name 8 end] -through $net]
    }
  }
}

# Ports of the interfaces of the mode, the resets among them; clocks and the
# mode pins carry no path, and the scan ports carry one only in shift
set skipped {core_clk ring_clk scan_en test_mode}
if {$mode ne "shift"} {
  lappend skipped scan_in_* scan_out_*
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] ni {input output}} {
    continue
  }
  set skip 0
  foreach pattern $skipped {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    lappend rows [list port $name -from $port]
  } else {
    lappend rows [list port $name -to $port]
  }
}

# ==============================================================================
# Report
# ==============================================================================
set out [open [require_env PAIR_REPORT] w]
puts $out [format "%-16s %s" run $run]
puts $out [format "%-16s %s" corner $corner]
puts $out [format "%-16s %s" mode $mode]
puts $out [format "%-16s %s" unannotated $unannotated]
foreach name $drivers {
  puts $out [format "%-16s %s" driver $name]
}
puts $out [format "%-16s %.4f" setup_worst [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $out [format "%-16s %.4f" hold_worst [expr {[sta::worst_slack_cmd min] * 1e9}]]
if {$run eq "flat"} {
  puts $out [format "%-16s %d" exceptions $cluster_exceptions]
  foreach {side delay} {setup max hold min} {
    set worst ""
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
        set worst $end
      }
    }
    if {$worst eq ""} {
      read_fail "no $side path"
    }
    puts $out [format "worst %-5s %10.4f %s %s" $side [get_property $worst slack] \
                 [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
}
puts $out [format "%-16s %d" paths [llength $rows]]
set untimed {}
foreach row $rows {
  lassign $row kind name option object
  set setup [worst_slack max $option $object]
  set hold [worst_slack min $option $object]
  puts $out [format "path %-5s %-28s %10s %10s" $kind $name [slack_text $setup] [slack_text $hold]]
  if {$kind eq "port" && $setup eq "" && $hold eq ""} {
    lappend untimed $object
  }
}

# A port without a timed path ends at a cluster pin that has no timing arc.
# The model run names that pin, which pair_check.py looks up among the
# cluster's unread inputs. The walk goes through buffers and passes over
# antenna diodes, which have no output.
proc end_pins {port} {
  set ends {}
  set nets [get_nets -of_objects $port]
  while {[llength $nets]} {
    set next {}
    foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
      if {![llength $outputs]} {
        continue
      }
      if {[get_property $cell is_buffer]} {
        lappend next [get_nets -of_objects $outputs]
      } else {
        lappend ends [get_full_name $pin]
      }
    }
    set nets $next
  }
  return $ends
}

if {$run eq "model"} {
  foreach port $untimed {
    set ends [end_pins $port]
    if {[llength $ends] != 1} {
      read_fail "[get_full_name $port] ends at [llength $ends] pins, not one cluster pin"
    }
    puts $out [format "untimed %-28s %s" [get_full_name $port] [lindex $ends 0]]
  }
}

# The port budgets count from the clock at the cluster's own registers,
# which the SDC takes as the arrival at its -reference_pin plus the views'
# mean arrival inside the cluster. The flat run measures the mean arrival at
# the registers of each cluster (its slots and macros, and clock gates, left
# out), midway between early and late, as the views step does.
if {$run eq "flat"} {
  set slots {}
  if {[dict exists $partitions aplite_slot]} {
    set slots [dict get $partitions aplite_slot]
  }
  foreach cluster [dict get $partitions aplite_cluster] {
    foreach clock [lmap clock [all_clocks] { get_name $clock }] {
      set reference [dict get [cluster_clock $clock $cluster/$clock] -reference_pin]
      set expected [expr {([get_property $reference arrival_min_rise] + [get_property $reference arrival_max_rise]) / 2.0 \
                          + [view_insertion $clock $corner]}]
      set times {}
      foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
        set name [get_full_name $pin]
        if {![string match $cluster/* $name]} {
          continue
        }
        set inside 0
        foreach slot $slots {
          if {[string match $slot/* $name]} {
            set inside 1
          }
        }
        set cell [get_cells -of_objects $pin]
        if {$inside || [get_property $cell is_macro]} {
          continue
        }
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          if {[get_property $output is_clock]} {
            set gate 1
          }
        }
        if {$gate} {
          continue
        }
        lappend times [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
      }
      if {![llength $times]} {
        read_fail "no register of $cluster on $clock"
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $out [format "arrival %-8s %-9s %10.4f %10.4f %8d" $cluster $clock $expected $mean [llength $times]]
    }
  }
}
puts $out "end"
close $out
puts "pair timing: $run run in $mode at $corner, [llength $rows] paths, $unannotated drivers without parasitics, $open_outputs outputs on no net"
exit 0
