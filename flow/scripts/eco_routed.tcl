# ------------------------------------------------------------------------------
# eco_routed.tcl : last repairs on the routed layout
# ------------------------------------------------------------------------------
# Run by the flow's 'run' target on the finished layout. The timer reads the
# parasitics that the sign-off run extracted from this same layout, one SPEF
# for each corner, so that the repairs see its larger wire resistance and
# capacitance. Only changed nets are routed again, and the result replaces
# the filled layout from which the final stage is written.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
}

proc eco_report {title} {
  puts "ECO $title"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_capacitance -max_slew -violators
}
eco_report "before"

# Each signal net's pins and their places, to find what the repairs touch
proc net_shapes {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [[$iterm getMTerm] getName]]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}
set before [net_shapes]

# The level's constraints in one mode, read over the loaded ones once the
# tree is built, as after the clock tree stage. The flow's merged mode times
# scan_en against the core period, which no sign-off mode does: setup is
# repaired in func, where scan_en is held at 0, and hold in merged, which
# covers the shift paths too, then in the level's other hold modes
# (capture at the cluster).
source $::env(FLOW_SCRIPTS)/level_mode.tcl

remove_fillers
global_route -start_incremental

# Clock input buffer
# The tree builder puts the core clock's root buffer at its sinks' centre,
# about 0.9 mm from the pin, so the chip's driver would see that wire and
# the mean arrival inside would follow the driver's strength and slew. One
# buffer beside the pin takes the wire over. The later round finds it.
set block [ord::get_db_block]
set clock_nets {}
foreach port $::env(ECO_CLOCK_INPUT_PORTS) {
  set name clkbuf_input_$port
  if {[$block findInst $name] ne "NULL"} {
    continue
  }
  set port_net [[$block findBTerm $port] getNet]
  set master [[ord::get_db] findMaster $::env(ECO_CLOCK_INPUT_BUFFER)]
  set buffer [odb::dbInst_create $block $master $name]
  set pin [lindex [[$block findBTerm $port] getBPins] 0]
  set box [$pin getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xCenter]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yCenter] - [$master getHeight] / 2))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set tree_net [odb::dbNet_create $block clknet_input_$port]
  $tree_net setSigType CLOCK
  if {[$port_net getNonDefaultRule] ne "NULL"} {
    $tree_net setNonDefaultRule [$port_net getNonDefaultRule]
  }
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $tree_net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $tree_net
  lappend clock_nets $port_net $tree_net
  utl::info FLW 983 "ECO: $name placed at the $port pin"
}

# Spare flop branches
# The spare flops that no tree net reaches get their clock branches in the
# first round (spare_cells.tcl), and their nets are routed with the clock
# input's. The later round finds them built.
if {[info exists ::env(SPARE_BRANCH_REGIONS)]} {
  set ::spare_stage branch
  source $::env(FLOW_SCRIPTS)/spare_cells.tcl
  lappend clock_nets {*}$::spare_branch_nets
}

repair_design -cap_margin $::env(ECO_LIMIT_MARGIN) -slew_margin $::env(ECO_LIMIT_MARGIN)
read_level_mode func
eco_report "in func, before setup repair"
# No cell is made smaller: on the estimate of rerouted nets the setup
# repair took the cascade input's second buffer from buf_4 to buf_2, and
# sign-off then read that port path 0.25 ns worse.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_size_down
# Hold is repaired only where it misses the margin. Padding every end that
# meets it narrowly on the extracted wires once took 365 buffers over the
# SRAM column, and the router left shorts there. ECO_HOLD_OPTIONS holds the
# router's own option for that.
set hold_options [expr {[info exists ::env(ECO_HOLD_OPTIONS)] ? $::env(ECO_HOLD_OPTIONS) : {}}]
read_level_mode merged
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_size_down {*}$hold_options
repair_hold_other_modes $::env(ECO_HOLD_MARGIN) -skip_size_down {*}$hold_options

# A repair can put a new net between a slot pin and its diode (at the
# cluster, slot_diodes.tcl): each place without a diode within
# ECO_DIODE_REACH um on its own net gets one. Legalization leaves the first
# diodes up to 70 um from their pins in the crowded pin rows, so the reach
# finds the nets that lost theirs, not those whose diode moved.
if {[info exists ::env(SLOT_DIODE_CELL)]} {
  source $::env(FLOW_SCRIPTS)/slot_diodes.tcl
  utl::info FLW 994 "ECO: [mend_slot_diodes eco_diode $::env(ECO_DIODE_REACH)] antenna diodes added at the slot edges"
}
detailed_placement
check_placement

# Touched nets lose their wires and are routed again
set block [ord::get_db_block]
set touched 0
dict for {name pins} [net_shapes] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
foreach net $clock_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
utl::info FLW 985 "ECO: $touched nets routed again"
global_route -end_incremental

# The touched nets near the middle of the SRAM column can leave a few shorts
# on Metal5 after one call. Each further call starts from those wires and
# clears most of what is left (12, 3 and 1 on a clean build). A layout that
# still has violations is not written.
proc route_violations {report} {
  set handle [open $report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
for {set call 1} {$call <= $::env(ECO_ROUTE_CALLS)} {incr call} {
  detailed_route -output_drc $drc_report -verbose 1
  set violations [route_violations $drc_report]
  utl::info FLW 988 "ECO: detailed route call $call leaves $violations violations"
  if {$violations == 0} {
    break
  }
}
if {$violations > 0} {
  utl::error FLW 991 "ECO: $violations routing violations left after $::env(ECO_ROUTE_CALLS) calls (see $drc_report)"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

eco_report "after, on the sign-off parasitics of unchanged nets, merged"
foreach mode [lrange $::env(LEVEL_HOLD_MODES) 1 end] {
  read_level_mode $mode
  eco_report "after, on the sign-off parasitics of unchanged nets, $mode"
}
read_level_mode func
eco_report "after, on the sign-off parasitics of unchanged nets, func"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
