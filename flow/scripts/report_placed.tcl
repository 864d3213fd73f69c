# ------------------------------------------------------------------------------
# report_placed.tcl : slack, worst paths and utilization of a saved layout
# ------------------------------------------------------------------------------
# Run by the flow's 'run' target with one corner in CORNERS, on the stage
# named by REPORT_STAGE, with placement parasitics. The level's own SDC is
# read in the mode SIGNOFF_MODE (func unless given), not the flow's merged
# copy, so that the slack is that of the mode.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics by stage
set stage_step [string index $::env(REPORT_STAGE) 0]
if {$::env(REPORT_STAGE) eq "5_1_grt"} {
  estimate_parasitics -global_routing
} elseif {$stage_step >= 5} {
  # The extraction is handed to the timer through a SPEF, since an
  # extraction alone need not annotate the timer.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef_file $::env(RESULTS_DIR)/$::env(REPORT_STAGE)_report_[lindex $::env(CORNERS) 0].spef
  write_spef $spef_file
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}

# Port budgets follow the clock tree once it is built, so the SDC is read
# again with the tree's arrivals at the registers.
if {$stage_step >= 4} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}
set corner [lindex $::env(CORNERS) 0]
set report_file $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_$::env(SIGNOFF_MODE)_$corner.txt

set out [open $report_file w]
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts $out [format "%-24s %s" mode $::env(SIGNOFF_MODE)]
puts $out [format "%-24s %s" corner $corner]
puts $out [format "%-24s %.3f" setup_wns_ns [expr {min(0.0, $wns * 1e9)}]]
puts $out [format "%-24s %.3f" setup_worst_slack_ns [expr {$wns * 1e9}]]
puts $out [format "%-24s %.3f" setup_tns_ns [expr {$tns * 1e9}]]
puts $out [format "%-24s %.3f" hold_worst_slack_ns [expr {$hold * 1e9}]]

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------
# Cells and SRAMs over the level's own core: the core less the outlines of
# hardened partitions.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set partition_area 0.0
set macro_area 0.0
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    if {[lsearch -exact [expr {[info exists ::env(PARTITION_MASTERS)] ? $::env(PARTITION_MASTERS) : ""}] [$master getName]] >= 0} {
      set partition_area [expr {$partition_area + $area}]
    } else {
      set macro_area [expr {$macro_area + $area}]
    }
  } elseif {![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set own_core [expr {$core_area - $partition_area}]
puts $out [format "%-24s %d" cells $cells]
puts $out [format "%-24s %.0f" cell_area_um2 $cell_area]
puts $out [format "%-24s %.0f" macro_area_um2 $macro_area]
puts $out [format "%-24s %.0f" own_core_area_um2 $own_core]
puts $out [format "%-24s %.1f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $own_core}]]

# ------------------------------------------------------------------------------
# Worst endpoints
# ------------------------------------------------------------------------------
puts $out ""
puts $out [format "%8s %6s  %-44s %s" slack stages start end]
foreach path [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -slack_max 1e30] {
  set stages 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr stages
    }
  }
  puts $out [format "%8.3f %6d  %-44s %s" [get_property $path slack] $stages \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out

report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_$::env(SIGNOFF_MODE)_${corner}.paths
