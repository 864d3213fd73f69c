# ------------------------------------------------------------------------------
# view_insertion.tcl : mean clock arrival at a level's own registers
# ------------------------------------------------------------------------------
# Run by the flow's 'run' target with one corner in CORNERS, on the stage
# and SDC that the views come from, after the views of that corner. The
# figure is the reference of the level's port budgets (the SDC's
# at_mean_arrival), which the Liberty views cannot carry: a top that times
# its ports against the views adds it to the clock at the level's clock pin.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VIEW_STAGE).odb $::env(VIEW_STAGE)_views.sdc
set corner [lindex $::env(CORNERS) 0]

# The parasitics are those that the views' session extracted and wrote, so
# both see the same wires.
set spef_file $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.spef
if {![file exists $spef_file] || [file mtime $spef_file] < [file mtime $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb]} {
  utl::error FLW 996 "no parasitics of $corner written from $::env(VIEW_STAGE) in $::env(VIEW_DIR)"
}
set_propagated_clock [all_clocks]
read_spef $spef_file
set_clock_latency -source 0 [all_clocks]

# Each clock pin is driven as the level's own constraints drive it, so that
# the figure is the one the level's port budgets count from. The views SDC
# leaves the driving cells out, and the stage's own names its corner's
# library.
set handle [open $::env(RESULTS_DIR)/$::env(VIEW_STAGE).sdc]
set stage_sdc [read $handle]
close $handle
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set name [get_full_name $port]
    set pattern "^set_driving_cell .* -lib_cell (\\S+) -pin \\{?(\\w+)\\}? .*\\\[get_ports \\{?$name\\}?\\\]\$"
    set drive ""
    foreach line [split $stage_sdc "\n"] {
      if {[regexp $pattern $line -> cell pin]} {
        set drive [list $cell $pin]
      }
    }
    if {$drive eq ""} {
      utl::error FLW 993 "no driving cell of clock pin $name in $::env(VIEW_STAGE).sdc"
    }
    set_driving_cell -lib_cell [lindex $drive 0] -pin [lindex $drive 1] $port
  }
}

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl

file mkdir $::env(VIEW_DIR)
set out [open $::env(VIEW_DIR)/$::env(DESIGN_NAME)_insertion_$corner.txt w]
puts $out [format "%-10s %-10s %s" clock corner mean_ns]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set mean [mean_clock_arrival $name]
  if {$mean <= 0.0} {
    utl::error FLW 995 "no clock arrival at the registers of $name"
  }
  puts $out [format "%-10s %-10s %.4f" $name $corner $mean]
}
close $out
