# ------------------------------------------------------------------------------
# pre_grt_cluster.tcl : route capacity, diodes and obstructions at the slot edges
# ------------------------------------------------------------------------------
source $::env(FLOW_SCRIPTS)/route_adjust.tcl

# The slot's abstract carries no antenna figures, so a long top wire into a
# slot input, or from a slot output into a gate, can break the rule unseen.
# A diode goes beside each slot input pin and beside each gate that a slot
# output drives. Clock and supply nets are left alone.
set block [ord::get_db_block]
set ::slot_diodes 0

# The hook runs inside a procedure, so the count is a global.
proc add_diode {net box} {
  set master [[ord::get_db] findMaster $::env(SLOT_DIODE_CELL)]
  set inst [odb::dbInst_create [ord::get_db_block] $master "slot_diode_$::slot_diodes"]
  $inst setLocation [$box xCenter] [$box yCenter]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::slot_diodes
}

foreach slot [$block getInsts] {
  if {[[$slot getMaster] getName] ne $::env(SLOT_MASTER)} {
    continue
  }
  foreach iterm [$slot getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      add_diode $net [$iterm getBBox]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] ne "BLOCK"} {
          add_diode $net [[$load getInst] getBBox]
        }
      }
    }
  }
}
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
      add_diode $net [$iterm getBBox]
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
set offset [expr {round($::env(ROW_HEIGHT) * [$block getDbUnitsPerMicron])}]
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
