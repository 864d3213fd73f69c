# ------------------------------------------------------------------------------
# pre_grt_cluster.tcl : route capacity and antenna diodes at the slot edges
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

global_connect
detailed_placement
check_placement
