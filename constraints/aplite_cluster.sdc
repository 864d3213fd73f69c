# ==============================================================================
# aplite_cluster.sdc : cluster timing constraints by speed grade and mode
# ==============================================================================

# One file serves both speed grades: APLITE_GRADE selects 150 MHz (core
# period 6.666 ns) or 166 MHz (6.0 ns) and must be set; SIGNOFF_MODE selects
# the mode. Both are read below.

# The mode comes from SIGNOFF_MODE, as a Tcl global or an environment variable,
# and is func when neither is set. Sign-off times func, shift and capture. The
# flow may also use merged, which keeps the func clocks and leaves scan_en free
# so that shift paths get hold repair too; the flow's routed ECO repairs hold
# in capture as well.
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} else {
    set sdc_mode func
}
if {$sdc_mode ni {func shift capture merged}} {
    error "aplite_cluster.sdc: unknown mode '$sdc_mode' (func, shift, capture or merged)"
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
    error "aplite_cluster.sdc: APLITE_GRADE is not set (150 or 166)"
}
if {$sdc_grade ni {150 166}} {
    error "aplite_cluster.sdc: unknown grade '$sdc_grade' (150 or 166)"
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

# Scan shift and the test bypass of reset roots and clock gates. What the
# tester drives at each test pin:
#   shift    scan_en 1, test_mode 1; scan_in shifted in and scan_out strobed
#            each cycle, the last chain on ring_clk; core_rst_n and ring_rst_n
#            held inactive (1), reaching every register through the reset
#            roots
#   capture  scan_en 0, test_mode 1; every clock gate open and every reset
#            root on its raw pin, so core_rst_n and ring_rst_n are data that
#            the tester may change in any capture cycle, timed as recovery and
#            removal at the registers; scan_in and scan_out are not used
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
    # The flow's merged mode holds test_mode at 0. Left free, it timed the raw
    # reset pin through the reset-root multiplexers into every slot at the
    # functional period, a path that exists only in test mode at 25 MHz,
    # which sign-off's shift and capture modes time there and on which the
    # routed ECO repairs hold in capture.
    set_case_analysis 0 [get_ports test_mode]
}

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Each budget is the group's own, or 30% of its clock's period where that is
# longer (shift and capture), rounded up to 10 ps
set core_floor [expr {ceil(30.0 * $core_period) / 100.0}]
set ring_floor [expr {ceil(30.0 * $ring_period) / 100.0}]

# ------------------------------------------------------------------------------
# Core clock interfaces
# ------------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

# Operations, west
set west_budget [expr {max(3.0, $core_floor)}]
set west_in     [get_ports {op_valid op_bundle*}]
set west_out    [get_ports op_ready]
set_input_delay  {*}$core_outside -max $west_budget $west_in
set_input_delay  {*}$core_outside -min 0.0          $west_in
set_output_delay {*}$core_outside -max $west_budget $west_out
set_output_delay {*}$core_outside -min 0.0          $west_out

# Results, east
set east_budget [expr {max(2.7, $core_floor)}]
set east_in     [get_ports res_ready]
set east_out    [get_ports {res_valid res_data*}]
set_input_delay  {*}$core_outside -max $east_budget $east_in
set_input_delay  {*}$core_outside -min 0.0          $east_in
set_output_delay {*}$core_outside -max $east_budget $east_out
set_output_delay {*}$core_outside -min 0.0          $east_out

# Sample cascade, north to south
# The cascade's neighbour is another cluster. In the 166 MHz grade one
# cluster's output share, the next one's input share and 0.8 ns of clock
# difference between the two fit in 6.0 - 0.2 ns: each share is at most
# 2.5 ns, so the delay outside is 3.3 ns
set cascade_grade  [dict get {150 2.4 166 3.3} $sdc_grade]
set cascade_budget [expr {max($cascade_grade, $core_floor)}]
set cascade_in     [get_ports {casc_in_valid casc_in_data*}]
set cascade_out    [get_ports {casc_out_valid casc_out_data*}]
set_input_delay  {*}$core_outside -max $cascade_budget $cascade_in
set_input_delay  {*}$core_outside -min 0.0             $cascade_in
set_output_delay {*}$core_outside -max $cascade_budget $cascade_out
set_output_delay {*}$core_outside -min 0.0             $cascade_out

# ------------------------------------------------------------------------------
# Ring clock interfaces
# ------------------------------------------------------------------------------

set ring_outside [at_mean_arrival ring_clk]

# Configuration ring, north to south
set ring_budget [expr {max(20.0, $ring_floor)}]
set ring_in     [get_ports {ring_in_valid ring_in_first ring_in_data*}]
set ring_out    [get_ports {ring_out_valid ring_out_first ring_out_data*}]
set_input_delay  {*}$ring_outside -max $ring_budget $ring_in
set_input_delay  {*}$ring_outside -min 0.0          $ring_in
set_output_delay {*}$ring_outside -max $ring_budget $ring_out
set_output_delay {*}$ring_outside -min 0.0          $ring_out

# ------------------------------------------------------------------------------
# Test interface
# ------------------------------------------------------------------------------

# The last chain shifts on ring_clk and every other one on core_clk, four in
# each slot and four in the top
set ring_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_chain_in  {}
set core_chain_out {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
    lappend core_chain_in  "scan_in\[$chain\]"
    lappend core_chain_out "scan_out\[$chain\]"
}

set test_core_in  [get_ports [concat scan_en test_mode $core_chain_in]]
set test_core_out [get_ports $core_chain_out]
set_input_delay  {*}$core_outside -max $core_floor $test_core_in
set_input_delay  {*}$core_outside -min 0.0         $test_core_in
set_output_delay {*}$core_outside -max $core_floor $test_core_out
set_output_delay {*}$core_outside -min 0.0         $test_core_out

set test_ring_in  [get_ports "scan_in\[$ring_chain\]"]
set test_ring_out [get_ports "scan_out\[$ring_chain\]"]
set_input_delay  {*}$ring_outside -max $ring_floor $test_ring_in
set_input_delay  {*}$ring_outside -min 0.0         $test_ring_in
set_output_delay {*}$ring_outside -max $ring_floor $test_ring_out
set_output_delay {*}$ring_outside -min 0.0         $test_ring_out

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
    # In capture the tester drives each reset pin like any other input, on
    # its domain's clock, and every reset root passes it straight on: the
    # registers time its release (recovery) and its assertion's end (removal)
    # through the root multiplexers
    set_input_delay  {*}$core_outside -max $core_floor [get_ports core_rst_n]
    set_input_delay  {*}$core_outside -min 0.0         [get_ports core_rst_n]
    set_input_delay  {*}$ring_outside -max $ring_floor [get_ports ring_rst_n]
    set_input_delay  {*}$ring_outside -min 0.0         [get_ports ring_rst_n]
} else {
    # core_rst_n is asserted asynchronously. In func it reaches only the core
    # reset synchronizer, in shift every core register through the root muxes,
    # held inactive by the tester. It is bounded to one core period, so that a
    # release reaches every register in the same cycle, and has no hold check.
    set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
    set_false_path -hold -from [get_ports core_rst_n]

    # ring_rst_n likewise, bounded to one ring period
    set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
    set_false_path -hold -from [get_ports ring_rst_n]
}

# ------------------------------------------------------------------------------
# Crossings between core_clk and ring_clk
# ------------------------------------------------------------------------------

# Every register that an exception names must exist, so that a renamed
# instance stops the run and never leaves a crossing bounded by nothing
proc crossing_cells {pattern} {
    set cells [get_cells $pattern]
    if {[llength $cells] == 0} {
        error "aplite_cluster.sdc: no register matches $pattern"
    }
    return $cells
}

# Each crossing is bounded from the launching clock edge to less than one
# core period, and has no hold check: 6.0 ns in the 150 MHz grade (period
# 6.666 ns) and 5.4 ns in the 166 MHz grade (period 6.0 ns), each 10% below
# the period. A request or acknowledge and its held word then land within one
# core cycle of each other, while the far side takes the word at least two of
# its own cycles after the request: the word is settled before the far side's
# first capture edge after the request can take it.
set crossing_bound [dict get {150 6.0 166 5.4} $sdc_grade]

# Ring request into the core synchronizer
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to [crossing_cells u_config.u_sync_request.stage1*]
set_false_path -hold -from [get_clocks ring_clk] -to [crossing_cells u_config.u_sync_request.stage1*]

# Held ring access, copied by the core once it sees the request
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to [crossing_cells u_config.access_*]
set_false_path -hold -from [get_clocks ring_clk] -to [crossing_cells u_config.access_*]

# Acknowledge and core ready into the ring synchronizers
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [crossing_cells u_ring.u_sync_*.stage1*]
set_false_path -hold -from [get_clocks core_clk] -to [crossing_cells u_ring.u_sync_*.stage1*]

# Held read word, taken by the ring once it sees the acknowledge
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [crossing_cells u_ring.word_data*]
set_false_path -hold -from [get_clocks core_clk] -to [crossing_cells u_ring.word_data*]

# ------------------------------------------------------------------------------
# Read word of a ring access
# ------------------------------------------------------------------------------

# In func, the access address and space and the registered word selects hold
# for the three cycles before u_config.read_data loads: it loads in the third
# cycle of ACCESS_READ, which follows ACCESS_EXECUTE, and the address is taken
# only in ACCESS_IDLE. These paths are three-cycle paths, with the hold check
# kept at the launch edge. make prove-read-select proves the hold time from the
# RTL. Scan capture loads these registers in one test cycle, so the other
# modes keep single-cycle paths.
if {$sdc_mode in {func merged}} {
    set read_select [crossing_cells {u_config.access_address* u_config.access_space* u_config.select_*}]
    set read_word   [crossing_cells u_config.read_data*]

    # Address, space and selects to the read word: three cycles
    set_multicycle_path 3 -setup -from $read_select -to $read_word
    set_multicycle_path 2 -hold  -from $read_select -to $read_word
}
