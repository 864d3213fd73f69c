# ------------------------------------------------------------------------------
# pre_grt_cluster.tcl : route capacity, diodes and obstructions at the slot edges
# ------------------------------------------------------------------------------
source $::env(FLOW_SCRIPTS)/route_adjust.tcl

# Hold margin of this stage's repair
# The global routes' estimate put the clock gates' branches up to 0.47 ns
# later at the fast corner than the routed layout has them (the collector's
# capture branch 0.95 ns against 0.51 ns), so its hold repair added 2,283
# buffers where sign-off then read 0.58 to 0.86 ns of hold slack. Hold is
# repaired after the clock tree and in the routed ECO on the sign-off
# parasitics; here only misses beyond GRT_HOLD_SLACK_MARGIN are mended.
if {[info exists ::env(GRT_HOLD_SLACK_MARGIN)]} {
  set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)
}

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Slot input buffers
# ------------------------------------------------------------------------------
# The scan inputs, scan_en and test_mode reach the slots from the west pins
# over up to 1.6 mm, and the wire ended at the slot pin. The abstract gives
# the pin a gate area that the sign-off antenna check counts, and on one such
# net a Metal2 stretch at the pin broke the rule (ratio 238 against 200)
# before the diode beside it joined on Metal3. Every slot input whose driver
# lies farther than SLOT_INPUT_REACH um gets a buffer just outside the slot
# at its pin, so that the long wire ends at a cell that the flow's antenna
# repair knows and the pin's own wire is short.
set reach [expr {round($::env(SLOT_INPUT_REACH) * [$block getDbUnitsPerMicron])}]
set offset [expr {round($::env(ROW_HEIGHT) * [$block getDbUnitsPerMicron])}]
set dbu [$block getDbUnitsPerMicron]
set input_buffers 0
foreach slot [$block getInsts] {
  if {[[$slot getMaster] getName] ne $::env(SLOT_MASTER)} {
    continue
  }
  set outline [$slot getBBox]
  foreach iterm [$slot getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set far 0
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} {
        continue
      }
      set box [[$other getInst] getBBox]
      set far [expr {abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])}]
    }
    if {$far <= $reach} {
      continue
    }
    if {[$pin yCenter] < [$outline yCenter]} {
      set y [expr {[$outline yMin] - 2 * $offset}]
    } else {
      set y [expr {[$outline yMax] + $offset}]
    }
    set name [string map {\[ \\[ \] \\]} "[$slot getName]/[[$iterm getMTerm] getName]"]
    insert_buffer -buffer_cell $::env(SLOT_INPUT_BUFFER) -load_pins [get_pins $name] \
      -location [list [expr {double([$pin xCenter]) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name slot_input
    incr input_buffers
  }
}
utl::info FLW 953 "$input_buffers slot inputs buffered at their pins"

# Diodes beside the slot pins and the gates that slot outputs drive
# (slot_diodes.tcl)
source $::env(FLOW_SCRIPTS)/slot_diodes.tcl
add_slot_diodes slot_diode
utl::info FLW 950 "$::slot_diodes antenna diodes at the slot edges"

# The SRAM address inputs are reached over the longest wires of the band,
# and the sign-off antenna check sums their Metal2 and Metal3 ratios, which
# the router's own check does not. Each gets a diode beside its pin.
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [string match {?_ADDR*} [[$iterm getMTerm] getName]]} {
      add_diode $net [$iterm getBBox] slot_diode
    }
  }
}
utl::info FLW 952 "$::slot_diodes antenna diodes at the slot edges and SRAM address pins"

# ------------------------------------------------------------------------------
# SRAM output buffers
# ------------------------------------------------------------------------------
# An SRAM output may drive 64 fF. Its register stands wherever the read
# crossbar pulls it, and a buffer that repair adds for the load is legalized
# out of the crowded pin channel, up to 430 um away. Every output whose
# loads lie farther than SRAM_OUTPUT_REACH gets a buffer in the channel right
# at its pin, before the wires are routed.
set reach [expr {round($::env(SRAM_OUTPUT_REACH) * [$block getDbUnitsPerMicron])}]
set output_buffers 0
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  set outline [$sram getBBox]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set far 0
    foreach load [$net getITerms] {
      if {$load eq $iterm} {
        continue
      }
      set box [[$load getInst] getBBox]
      set distance [expr {abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])}]
      set far [expr {max($far, $distance)}]
    }
    if {$far <= $reach} {
      continue
    }
    if {[$pin yCenter] < [$outline yCenter]} {
      set y [expr {[$outline yMin] - 2 * $offset}]
    } else {
      set y [expr {[$outline yMax] + $offset}]
    }
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $::env(SRAM_OUTPUT_BUFFER) -net [get_nets [$net getName]] \
      -location [list [expr {double([$pin xCenter]) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name sram_output
    incr output_buffers
  }
}
utl::info FLW 951 "$output_buffers SRAM outputs buffered at their pins"

global_connect
detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Wide metal at the slot edges
# ------------------------------------------------------------------------------
source $::env(FLOW_SCRIPTS)/wide_obstructions.tcl

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# After the buffers and diodes above: placed ahead of them, the spares pushed
# those cells off their pins, and repair then added 12,000 um2.
set ::spare_stage route
source $::env(FLOW_SCRIPTS)/spare_cells.tcl
