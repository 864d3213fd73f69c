# ------------------------------------------------------------------------------
# metal_route.tcl : touched nets routed around held wiring
# ------------------------------------------------------------------------------
# Run by the flow's 'run' target in a session of its own, read from the
# patched DEF, since the layout database of the released stage did not load
# in such a session. Every untouched net is made special with its shapes as
# special wiring, so that the router can neither move nor reroute it; only
# the touched nets are then routed, globally and in detail. Antennas are
# cured by bridges on other layers or by the group's own spare diode.

source $::env(SCRIPTS_DIR)/load.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[env_var_exists_and_non_empty ADDITIONAL_LEFS]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $::env(RESULTS_DIR)/6_change_patched.def
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Touched nets
# ------------------------------------------------------------------------------
set touched {}
set handle [open $::env(RESULTS_DIR)/change_nets.txt]
foreach line [split [read $handle] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 2 && [lindex $words 1] ne "removed"} {
    if {[$block findNet [lindex $words 0]] eq "NULL"} {
      utl::error FLW 1120 "touched net [lindex $words 0] is not in the patched layout"
    }
    lappend touched [lindex $words 0]
  }
}
close $handle
if {[llength $touched] == 0} {
  utl::error FLW 1121 "no touched net to route"
}

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $touched} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set point [$shape getViaXY]
      odb::dbSBox_create $special $via [lindex $point 0] [lindex $point 1] NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  $net setWireType FIXED
  incr held
}
utl::info FLW 1122 "$held nets held as special wiring, [llength $touched] nets to route"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
source $::env(FASTROUTE_TCL)
source $::env(FLOW_SCRIPTS)/route_adjust.tcl
set drc_report $::env(REPORTS_DIR)/change_route_drc.rpt

proc route_touched {drc_report} {
  global_route -critical_nets_percentage 0
  detailed_route -output_drc $drc_report -no_timing -bridge_antennas -verbose 1
}
route_touched $drc_report

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# A net that still breaks a rule after the bridges gets the diode of a spare
# group on it, else the nearest unused spare diode, and the touched nets are
# routed again.
proc antenna_nets {nets} {
  set violating {}
  foreach name $nets {
    if {[check_antennas -net $name] > 0} {
      lappend violating $name
    }
  }
  return $violating
}
set violating [antenna_nets $touched]
set diodes {}
proc free_diode {inst} {
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $::env(SPARE_DIODE)} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] eq "NULL"} {
      return $iterm
    }
  }
  return ""
}
if {[llength $violating] > 0} {
  foreach name $violating {
    set net [$block findNet $name]

    # The diode of a spare group on the net, else the nearest free one
    set diode ""
    set anchor ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || $anchor eq ""} {
        set anchor $inst
      }
      if {$diode eq "" && [regexp "^($::env(SPARE_PREFIX)g\\d+)_" [$inst getName] -> group]} {
        set diode [free_diode [$block findInst ${group}_diode]]
      }
    }
    if {$diode eq ""} {
      foreach inst [$block getInsts] {
        set pin [free_diode $inst]
        if {$pin eq "" || ![string match $::env(SPARE_PREFIX)* [$inst getName]]} {
          continue
        }
        set gap [expr {abs([[$inst getBBox] xCenter] - [[$anchor getBBox] xCenter])
                       + abs([[$inst getBBox] yCenter] - [[$anchor getBBox] yCenter])}]
        if {$diode eq "" || $gap < $diode_gap} {
          set diode $pin
          set diode_gap $gap
        }
      }
    }
    if {$diode eq ""} {
      utl::error FLW 1123 "no free spare diode for $name"
    }
    $diode connect $net
    lappend diodes "[[$diode getInst] getName] $name"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  route_touched $drc_report
  set violating [antenna_nets $touched]
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
# Violations left by the route, and those of the whole layout with the held
# wiring, checked without routing
proc drc_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}
set drc [drc_count $drc_report]
set check_report $::env(REPORTS_DIR)/change_check_drc.rpt
detailed_route -check_only -output_drc $check_report -no_timing -verbose 1
set layout_drc [drc_count $check_report]
# A net left with one pin (a tie cell whose load moved) needs no wire
set unrouted 0
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
set record [open $::env(RESULTS_DIR)/change_route.txt w]
puts $record [format "%-24s %d" held_nets $held]
puts $record [format "%-24s %d" routed_nets [llength $touched]]
puts $record [format "%-24s %d" unrouted_nets $unrouted]
puts $record [format "%-24s %d" route_drc $drc]
puts $record [format "%-24s %d" layout_drc $layout_drc]
puts $record [format "%-24s %d" antenna_nets [llength $violating]]
puts $record [format "%-24s %s" antenna_diodes [expr {[llength $diodes] ? [join $diodes ", "] : "none"}]]
close $record
# The held wiring is left out of the written DEF, which only carries the
# touched nets to the splice: some of its shapes (patches 5 nm wide) cannot
# be written as special wiring.
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
  }
}
write_def $::env(RESULTS_DIR)/6_change_routed.def
utl::info FLW 1124 "touched nets routed: $drc violations, [llength $violating] antenna nets, [llength $diodes] diodes"
