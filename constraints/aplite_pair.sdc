# ==============================================================================
# aplite_pair.sdc : two-cluster test top constraints by speed grade and mode
# ==============================================================================

# One file serves both speed grades: APLITE_GRADE selects 150 MHz (core
# period 6.666 ns) or 166 MHz (6.0 ns) and must be set; SIGNOFF_MODE selects
# the mode. Both are read below.

# The mode comes from SIGNOFF_MODE, as a Tcl global or an environment variable,
# and is func when neither is set. Sign-off times func, shift and capture. The
# flow uses merged, which keeps the func clocks and leaves scan_en free, as the
# cluster's own constraints do.
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} else {
    set sdc_mode func
}
if {$sdc_mode ni {func shift capture merged}} {
    error "aplite_pair.sdc: unknown mode '$sdc_mode' (func, shift, capture or merged)"
}

# The speed grade comes from APLITE_GRADE, as a Tcl global or an environment
# variable, and has no default: 150 (core period 6.666 ns) or 166 (6.0 ns).
# Both grades share the layout, pins and cycle behaviour; the grade sets the
# core period in func and merged, the budgets derived from it and the
# cascade's budget (specification of the 166 MHz grade, plan).
if {[info exists ::APLITE_GRADE]} {
    set sdc_grade $::APLITE_GRADE
} elseif {[info exists ::env(APLITE_GRADE)]} {
    set sdc_grade $::env(APLITE_GRADE)
} else {
    error "aplite_pair.sdc: APLITE_GRADE is not set (150 or 166)"
}
if {$sdc_grade ni {150 166}} {
    error "aplite_pair.sdc: unknown grade '$sdc_grade' (150 or 166)"
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Scan shift and capture run at the tester's 25 MHz in both grades
set functional_period [dict get {150 6.666 166 6.0} $sdc_grade]
set core_period [dict get [list func $functional_period shift 40.0 capture 40.0 merged $functional_period] $sdc_mode]
set ring_period [dict get {func 40.0  shift 40.0 capture 40.0 merged 40.0 } $sdc_mode]

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.20 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 1.00 [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ------------------------------------------------------------------------------
# Mode pins
# ------------------------------------------------------------------------------

# What the tester drives at each test pin of the test top:
#   shift    scan_en 1, test_mode 1; scan_in_north and scan_in_south shifted
#            in and scan_out_north and scan_out_south strobed each cycle, the
#            last chain of each cluster on ring_clk; core_rst_n and ring_rst_n
#            held inactive (1)
#   capture  scan_en 0, test_mode 1; every clock gate of both clusters open
#            and every reset root on its raw pin, so core_rst_n and ring_rst_n
#            are data that the tester may change in any capture cycle, timed
#            on their own clocks; the scan ports are not used
if {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} elseif {$sdc_mode eq "capture"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    set_case_analysis 0 [get_ports test_mode]
}

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------------------
# Clock at the cluster registers
# ------------------------------------------------------------------------------
# The budgets count from the mean clock arrival at the clusters' own
# registers, as the cluster's own budgets do. Those registers lie inside the
# cluster views. Once the tree is built, their clock is taken as the arrival
# at the pair's last tree cell before the cluster pin plus the mean arrival
# inside the cluster, which the views step writes beside the Liberty files
# for each corner. The model run and the flat run both use that figure, so
# both time against the same outside registers. Before the tree the clocks
# are ideal, the timer takes the views' registers at the ideal edge, and the
# budgets apply as they are.

# Mean arrival inside the cluster from one clock pin at one corner, in ns
proc view_insertion {clock corner} {
    if {![info exists ::env(CLUSTER_VIEWS)]} {
        error "aplite_pair.sdc: CLUSTER_VIEWS is not set"
    }
    set path [file join $::env(CLUSTER_VIEWS) aplite_cluster_insertion_$corner.txt]
    set handle [open $path]
    set lines [split [read $handle] "\n"]
    close $handle
    foreach line $lines {
        if {[llength $line] == 3 && [lindex $line 0] eq $clock && [lindex $line 1] eq $corner} {
            return [lindex $line 2]
        }
    }
    error "aplite_pair.sdc: no arrival of $clock at $corner in $path"
}

# Late and early figures over the corners of the session: the latest serves
# setup, the earliest hold. Both are 0 before the tree. A sign-off session
# has one corner, which SIGNOFF_ROLE names.
proc insertion_range {clock} {
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return {0.0 0.0}
    }
    if {[info exists ::env(SIGNOFF_ROLE)]} {
        set corners [dict get {slow slow typical typ fast fast} $::env(SIGNOFF_ROLE)]
    } elseif {[info exists ::env(CORNERS)]} {
        set corners $::env(CORNERS)
    } else {
        set corners {slow fast}
    }
    set times [lmap corner $corners { view_insertion $clock $corner }]
    list [tcl::mathfunc::max {*}$times] [tcl::mathfunc::min {*}$times]
}

# The words '-clock CLOCK -reference_pin PIN' for the cell or port that
# drives a cluster clock pin; '-clock CLOCK' before the tree
proc cluster_clock {clock cluster_pin} {
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return [list -clock $clock]
    }
    set net [get_nets -of_objects [get_pins $cluster_pin]]
    set drivers {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {![get_property $pin is_hierarchical]} {
            lappend drivers $pin
        }
    }
    if {[llength $drivers] == 1} {
        return [list -clock $clock -reference_pin $drivers]
    }
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $drivers] == 0 && [llength $ports] == 1} {
        return [list -clock $clock -reference_pin $ports]
    }
    error "aplite_pair.sdc: no single driver of $cluster_pin"
}

# Input and output delays of a port group against one cluster's registers,
# the budget late and 0 early
proc cluster_inputs {reference insertion budget ports} {
    lassign $insertion late early
    set_input_delay {*}$reference -max [expr {$budget + $late}] $ports
    set_input_delay {*}$reference -min [expr {0.0 + $early}]    $ports
}

proc cluster_outputs {reference insertion budget ports} {
    lassign $insertion late early
    set_output_delay {*}$reference -max [expr {$budget - $late}] $ports
    set_output_delay {*}$reference -min [expr {0.0 - $early}]    $ports
}

set core_insertion [insertion_range core_clk]
set ring_insertion [insertion_range ring_clk]

# Each budget is the group's own, or 30% of its clock's period where that is
# longer (shift and capture), rounded up to 10 ps
set core_floor [expr {ceil(30.0 * $core_period) / 100.0}]
set ring_floor [expr {ceil(30.0 * $ring_period) / 100.0}]
set west_budget    [expr {max(3.0, $core_floor)}]
set east_budget    [expr {max(2.7, $core_floor)}]
# The cascade's neighbour is another cluster. In the 166 MHz grade one
# cluster's output share, the next one's input share and 0.8 ns of clock
# difference between the two fit in 6.0 - 0.2 ns: each share is at most
# 2.5 ns, so the delay outside is 3.3 ns
set cascade_grade  [dict get {150 2.4 166 3.3} $sdc_grade]
set cascade_budget [expr {max($cascade_grade, $core_floor)}]
set ring_budget    [expr {max(20.0, $ring_floor)}]

# ------------------------------------------------------------------------------
# Core clock interfaces
# ------------------------------------------------------------------------------

foreach side {north south} {
    set core [cluster_clock core_clk u_$side/core_clk]

    # Operations, west. Bits 207 to 219 of op_bundle end at cluster pins
    # without a timing arc, since no cluster operation reads them, so they
    # carry the budget and no path.
    cluster_inputs  $core $core_insertion $west_budget [get_ports [list op_valid_$side op_bundle_$side*]]
    cluster_outputs $core $core_insertion $west_budget [get_ports op_ready_$side]

    # Results, east
    cluster_inputs  $core $core_insertion $east_budget [get_ports res_ready_$side]
    cluster_outputs $core $core_insertion $east_budget [get_ports [list res_valid_$side res_data_$side*]]
}

# Sample cascade: into the north cluster, out of the south one. Between the
# two it crosses the shared edge and is timed through both views.
cluster_inputs  [cluster_clock core_clk u_north/core_clk] $core_insertion $cascade_budget \
    [get_ports {casc_in_valid casc_in_data*}]
cluster_outputs [cluster_clock core_clk u_south/core_clk] $core_insertion $cascade_budget \
    [get_ports {casc_out_valid casc_out_data*}]

# ------------------------------------------------------------------------------
# Ring clock interfaces
# ------------------------------------------------------------------------------

cluster_inputs  [cluster_clock ring_clk u_north/ring_clk] $ring_insertion $ring_budget \
    [get_ports {ring_in_valid ring_in_first ring_in_data*}]
cluster_outputs [cluster_clock ring_clk u_south/ring_clk] $ring_insertion $ring_budget \
    [get_ports {ring_out_valid ring_out_first ring_out_data*}]

# ------------------------------------------------------------------------------
# Test interface
# ------------------------------------------------------------------------------

# The last chain of each cluster shifts on ring_clk, every other one on
# core_clk. scan_en and test_mode feed both clusters and are timed against
# the north one, whose clock pin the tree reaches at the same time.
cluster_inputs [cluster_clock core_clk u_north/core_clk] $core_insertion $core_floor \
    [get_ports {scan_en test_mode}]
foreach side {north south} {
    set core [cluster_clock core_clk u_$side/core_clk]
    set ring [cluster_clock ring_clk u_$side/ring_clk]
    set ring_chain [expr {[llength [get_ports scan_in_$side*]] - 1}]
    set core_in  {}
    set core_out {}
    for {set chain 0} {$chain < $ring_chain} {incr chain} {
        lappend core_in  "scan_in_$side\[$chain\]"
        lappend core_out "scan_out_$side\[$chain\]"
    }
    cluster_inputs  $core $core_insertion $core_floor [get_ports $core_in]
    cluster_outputs $core $core_insertion $core_floor [get_ports $core_out]
    cluster_inputs  $ring $ring_insertion $ring_floor [get_ports "scan_in_$side\[$ring_chain\]"]
    cluster_outputs $ring $ring_insertion $ring_floor [get_ports "scan_out_$side\[$ring_chain\]"]
}

# In merged mode scan_en also reaches ring registers. Bound those paths like
# a crossing, since the pin is timed against core_clk.
if {$sdc_mode eq "merged"} {
    set_max_delay -ignore_clock_latency 20.0 -from [get_ports scan_en] -to [get_clocks ring_clk]
    set_false_path -hold -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

if {$sdc_mode eq "capture"} {
    # In capture each reset pin is data on its own clock, as at the cluster,
    # and feeds both clusters. It is timed against the north one, like the
    # mode pins.
    cluster_inputs [cluster_clock core_clk u_north/core_clk] $core_insertion $core_floor \
        [get_ports core_rst_n]
    cluster_inputs [cluster_clock ring_clk u_north/ring_clk] $ring_insertion $ring_floor \
        [get_ports ring_rst_n]
} else {
    # Both resets are asserted asynchronously and released through
    # synchronizers inside each cluster, as the cluster's own constraints
    # state. Each is bounded to one period of its clock, so that a release
    # reaches both clusters' roots in the same cycle, and has no hold check.
    set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
    set_false_path -hold -from [get_ports core_rst_n]
    set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
    set_false_path -hold -from [get_ports ring_rst_n]
}
