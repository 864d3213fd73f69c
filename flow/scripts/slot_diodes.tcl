# ------------------------------------------------------------------------------
# slot_diodes.tcl : antenna diodes at the slot edges
# ------------------------------------------------------------------------------
# The slot's abstract carries no antenna figures, so a long top wire into a
# slot input, or from a slot output into a gate, can break the rule unseen.
# A diode (SLOT_DIODE_CELL) goes beside each slot input pin and beside each
# gate that a slot output drives. Clock and supply nets are left alone.
# Sourced by pre_grt_cluster.tcl before global routing, and by the routed
# ECO, whose repairs can put a new net between a diode and its pin. Hooks run
# inside a procedure, so the count of diodes is a global.
set ::slot_diodes 0

# A diode on the net, placed at the centre of the box, named PREFIX_N with
# the first N not in use
proc add_diode {net box prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SLOT_DIODE_CELL)]
  while {[$block findInst "${prefix}_$::slot_diodes"] ne "NULL"} {
    incr ::slot_diodes
  }
  set inst [odb::dbInst_create $block $master "${prefix}_$::slot_diodes"]
  $inst setLocation [$box xCenter] [$box yCenter]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::slot_diodes
  return $inst
}

# Calls BODY with net and box set for each place that wants a diode: each
# slot input pin, and each gate that a slot output drives (diodes among the
# loads included, unless SKIP_DIODES). Places are read as the loop goes.
proc foreach_diode_place {net_var box_var skip_diodes body} {
  upvar 1 $net_var net $box_var box
  foreach slot [[ord::get_db_block] getInsts] {
    if {[[$slot getMaster] getName] ne $::env(SLOT_MASTER)} {
      continue
    }
    foreach iterm [$slot getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        uplevel 1 $body
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if {![$load isInputSignal] || [$master getType] eq "BLOCK"} {
            continue
          }
          if {$skip_diodes && [$master getName] eq $::env(SLOT_DIODE_CELL)} {
            continue
          }
          set box [[$load getInst] getBBox]
          uplevel 1 $body
        }
      }
    }
  }
}

# A diode at every place
proc add_slot_diodes {prefix} {
  foreach_diode_place net box 0 {
    add_diode $net $box $prefix
  }
}

# A diode at every place whose net has none within reach (um) of it, as after
# a repair that split a net; returns the count
proc mend_slot_diodes {prefix reach} {
  set block [ord::get_db_block]
  set limit [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set count 0
  set wanted {}
  foreach_diode_place net box 1 {
    lappend wanted [list $net $box]
  }
  foreach place $wanted {
    lassign $place net box
    set near 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ne $::env(SLOT_DIODE_CELL)} {
        continue
      }
      set cell [$inst getBBox]
      if {abs([$cell xCenter] - [$box xCenter]) + abs([$cell yCenter] - [$box yCenter]) <= $limit} {
        set near 1
        break
      }
    }
    if {!$near} {
      add_diode $net $box $prefix
      incr count
    }
  }
  return $count
}
