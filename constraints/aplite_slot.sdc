# ==============================================================================
# aplite_slot.sdc : slot partition timing constraints by speed grade and mode
# ==============================================================================

# One file serves both speed grades: APLITE_GRADE selects 150 MHz (core
# period 6.666 ns) or 166 MHz (6.0 ns) and must be set; SIGNOFF_MODE selects
# the mode. Both are read below.

# The mode comes from SIGNOFF_MODE, as a Tcl global or an environment variable,
# and is func when neither is set. Sign-off times func, shift and capture. The
# flow may also use merged, which keeps the func clock and leaves scan_en and
# test_mode free so that shift and capture paths get hold repair too.
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} else {
    set sdc_mode func
}
if {$sdc_mode ni {func shift capture merged}} {
    error "aplite_slot.sdc: unknown mode '$sdc_mode' (func, shift, capture or merged)"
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
    error "aplite_slot.sdc: APLITE_GRADE is not set (150 or 166)"
}
if {$sdc_grade ni {150 166}} {
    error "aplite_slot.sdc: unknown grade '$sdc_grade' (150 or 166)"
}

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

# Scan shift and capture run at the tester's 25 MHz in both grades
set functional_period [dict get {150 6.666 166 6.0} $sdc_grade]
set core_period [dict get [list func $functional_period shift 40.0 capture 40.0 merged $functional_period] $sdc_mode]

create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.20 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ------------------------------------------------------------------------------
# Mode pins
# ------------------------------------------------------------------------------

# Scan shift and the test bypass of the reset capture and clock gates. What the
# tester drives at each test pin:
#   shift    scan_en 1, test_mode 1; scan_in shifted in and scan_out strobed
#            each cycle. In test mode the top's reset roots pass its reset pin
#            to rst_n, which the tester holds inactive (1) while shifting.
#   capture  scan_en 0, test_mode 1; every clock gate open, and the slot's
#            reset taken from rst_n without the reset capture register, so
#            rst_n (the top's reset pin through its reset roots) is data that
#            the tester may change in any capture cycle; scan_in and scan_out
#            are not used.
if {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} elseif {$sdc_mode eq "capture"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Each budget is the slot's own, or 30% of the period where that is longer
# (shift and capture), rounded up to 10 ps
set core_floor [expr {ceil(30.0 * $core_period) / 100.0}]
set slot_budget [expr {max(2.0, $core_floor)}]

set core_outside [at_mean_arrival clk]

# ------------------------------------------------------------------------------
# Transport interface to the top
# ------------------------------------------------------------------------------

# rst_n leaves a distribution register in the top like every other input, so
# it is timed as data and needs no exception. With test_mode high it reaches
# every register's asynchronous reset, which is timed as recovery and removal.
set transport_in  [get_ports {rst_n op_valid op_word* ld_valid ld_data*}]
set transport_out [get_ports {res_valid res_data* sat_flag}]
set_input_delay  {*}$core_outside -max $slot_budget $transport_in
set_input_delay  {*}$core_outside -min 0.0          $transport_in
set_output_delay {*}$core_outside -max $slot_budget $transport_out
set_output_delay {*}$core_outside -min 0.0          $transport_out

# ------------------------------------------------------------------------------
# Test interface
# ------------------------------------------------------------------------------

set test_in  [get_ports {scan_en test_mode scan_in*}]
set test_out [get_ports scan_out*]
set_input_delay  {*}$core_outside -max $core_floor $test_in
set_input_delay  {*}$core_outside -min 0.0         $test_in
set_output_delay {*}$core_outside -max $core_floor $test_out
set_output_delay {*}$core_outside -min 0.0         $test_out
