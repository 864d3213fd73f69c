# ------------------------------------------------------------------------------
# metal_change.tcl : change list applied to the released layout
# ------------------------------------------------------------------------------
# Run by the flow's 'run' target in the change's variant. Pins of existing
# and spare cells are connected and disconnected, and new nets made; a list
# that would add, remove, move or resize a cell is refused before anything is
# written. The touched nets lose their wires and are routed by
# metal_route.tcl.

# ------------------------------------------------------------------------------
# Change list
# ------------------------------------------------------------------------------
# One change a line, '#' to the end of a line is a comment:
#   net        NAME            a new net
#   connect    INST/PIN NET    NET is a new net, or INST/PIN for the net that
#                              pin has in the released layout
#   disconnect INST/PIN        the pin is left open
set refused_words {add create insert remove delete move place resize size swap replace}
set list_file $::env(CHANGE_LIST)
if {![file readable $list_file]} {
  utl::error FLW 1100 "change list $list_file cannot be read"
}
set handle [open $list_file]
set lines [split [read $handle] "\n"]
close $handle

set changes {}
set number 0
foreach line $lines {
  incr number
  regsub {(^|\s)#.*$} $line {} line
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0} {
    continue
  }
  set verb [string tolower [lindex $words 0]]
  if {$verb in $refused_words} {
    utl::error FLW 1101 "refused: $list_file line $number '[string trim $line]' would $verb a cell; a metal-only change only connects and disconnects pins"
  }
  set counts {net 2 connect 3 disconnect 2}
  if {![dict exists $counts $verb]} {
    utl::error FLW 1102 "refused: $list_file line $number: unknown change '$verb'"
  }
  if {[llength $words] != [dict get $counts $verb]} {
    utl::error FLW 1103 "refused: $list_file line $number: '$verb' takes [expr {[dict get $counts $verb] - 1}] names"
  }
  lappend changes [list $number {*}$words]
}
if {[llength $changes] == 0} {
  utl::error FLW 1104 "refused: $list_file holds no change"
}

# ------------------------------------------------------------------------------
# Released layout
# ------------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHANGE_BASE)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}
set cells_before [cell_state $block]

proc change_pin {block reference number} {
  set split [string last / $reference]
  set inst [$block findInst [string range $reference 0 [expr {$split - 1}]]]
  if {$split < 1 || $inst eq "NULL"} {
    utl::error FLW 1105 "refused: line $number: no instance for '$reference'"
  }
  set iterm [$inst findITerm [string range $reference [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    utl::error FLW 1106 "refused: line $number: [[$inst getMaster] getName] has no pin '[string range $reference [expr {$split + 1}] end]'"
  }
  if {[$iterm getSigType] in {POWER GROUND}} {
    utl::error FLW 1107 "refused: line $number: $reference is a supply pin"
  }
  return $iterm
}

# Every name is resolved on the released layout before the first edit
set new_nets {}
set edits {}
foreach change $changes {
  lassign $change number verb first second
  switch $verb {
    net {
      if {[$block findNet $first] ne "NULL" || $first in $new_nets} {
        utl::error FLW 1108 "refused: line $number: net $first exists already"
      }
      lappend new_nets $first
    }
    disconnect {
      lappend edits [list $number [change_pin $block $first $number] ""]
    }
    connect {
      set iterm [change_pin $block $first $number]
      if {$second in $new_nets} {
        lappend edits [list $number $iterm [list new $second]]
      } elseif {[string first / $second] > 0} {
        set net [[change_pin $block $second $number] getNet]
        if {$net eq "NULL"} {
          utl::error FLW 1109 "refused: line $number: $second is on no net"
        }
        lappend edits [list $number $iterm [list old $net]]
      } else {
        utl::error FLW 1110 "refused: line $number: '$second' is neither a new net nor INST/PIN"
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------
set touched [dict create]
set record {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
# Spare cells and their tie nets are dont_touch: the mark is lifted for the
# edit and put back afterwards.
set kept_cells {}
set kept_nets {}
proc lift_dont_touch {object list} {
  if {$object ne "NULL" && $object ne "" && [$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::$list [$object getName]
  }
}
proc move_pin {iterm net why} {
  set old [$iterm getNet]
  lift_dont_touch [$iterm getInst] kept_cells
  lift_dont_touch $old kept_nets
  lift_dont_touch $net kept_nets
  touch $old
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne ""} {
    $iterm connect $net
    touch $net
  }
  lappend ::record [format "%-10s %-56s %-32s %s" $why [pin_name $iterm] \
    [expr {$old eq "NULL" ? "-" : [$old getName]}] [expr {$net eq "" ? "-" : [$net getName]}]]
}

foreach name $new_nets {
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
}
foreach edit $edits {
  lassign $edit number iterm target
  if {$target eq ""} {
    move_pin $iterm "" "line$number"
  } else {
    lassign $target kind net
    if {$kind eq "new"} {
      set net [$block findNet $net]
    }
    move_pin $iterm $net "line$number"
  }
}

# ------------------------------------------------------------------------------
# Scan of used spare flops
# ------------------------------------------------------------------------------
# A spare flop whose data, output or reset the list connects takes its scan
# enable from the nearest net of the scan enable tree, and goes into the
# nearest chain of its clock ahead of the flop whose scan input is nearest.
# The enable net must have room for one more load within CHANGE_MAX_FANOUT.
# A flop whose previous flop feeds a flop's D from the same net (a
# synchronizer stage) is passed over, so that no first stage gains a load.
proc scan_flop {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set next "NULL"
    foreach pin {CLK A} {
      set next [[$driver getInst] findITerm $pin]
      if {$next ne "NULL"} {
        break
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}
proc distance {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  expr {abs([$box_a xCenter] - [$box_b xCenter]) + abs([$box_a yCenter] - [$box_b yCenter])}
}
proc feeds_data {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [scan_flop [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

set prefix $::env(SPARE_PREFIX)
set used_flops {}
foreach edit $edits {
  set inst [[lindex $edit 1] getInst]
  set pin [[[lindex $edit 1] getMTerm] getName]
  if {[string match ${prefix}* [$inst getName]] && [scan_flop $inst] && $pin in {D Q RESET_B}
      && $inst ni $used_flops} {
    lappend used_flops $inst
  }
}

set registers {}
foreach inst [$block getInsts] {
  if {[scan_flop $inst] && ![string match ${prefix}* [$inst getName]]} {
    lappend registers $inst
  }
}
foreach spare $used_flops {
  set enable ""
  set port [clock_port [[$spare findITerm CLK] getNet]]
  set next ""
  foreach inst $registers {
    set gap [distance $inst $spare]
    set net [[$inst findITerm SCE] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] <= $::env(CHANGE_MAX_FANOUT)
        && ($enable eq "" || $gap < $enable_gap)} {
      set enable $net
      set enable_gap $gap
    }
    set chain [[$inst findITerm SCD] getNet]
    if {$chain eq "NULL" || [clock_port [[$inst findITerm CLK] getNet]] ne $port} {
      continue
    }
    set driver [net_driver $chain]
    if {$driver eq "" || ![scan_flop [$driver getInst]] || [[$driver getMTerm] getName] ne "Q"
        || [feeds_data $chain]} {
      continue
    }
    if {$next eq "" || $gap < $next_gap} {
      set next $inst
      set next_gap $gap
    }
  }
  if {$enable eq "" || $next eq ""} {
    utl::error FLW 1111 "no scan enable net or chain of $port for [$spare getName]"
  }
  move_pin [$spare findITerm SCE] $enable scan
  set output [[$spare findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[$spare getName]_scan_q"]
    [$spare findITerm Q] connect $output
    touch $output
  }
  move_pin [$spare findITerm SCD] [[$next findITerm SCD] getNet] scan
  move_pin [$next findITerm SCD] $output scan
  utl::info FLW 1112 "[$spare getName] stitched ahead of [$next getName] on $port, scan enable [$enable getName]"
}

# ------------------------------------------------------------------------------
# Checks before writing
# ------------------------------------------------------------------------------
set removed {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    lappend removed $name
    continue
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1} {
    utl::error FLW 1113 "refused: net $name would have $drivers drivers"
  }
  if {$loads == 0} {
    utl::warn FLW 1114 "net $name is left without a load"
  }
  if {$loads > $::env(CHANGE_MAX_FANOUT)} {
    utl::warn FLW 1119 "net $name drives $loads loads, over $::env(CHANGE_MAX_FANOUT)"
  }
}

foreach name [lsort -unique $kept_cells] {
  [$block findInst $name] setDoNotTouch 1
}
foreach name [lsort -unique $kept_nets] {
  if {[$block findNet $name] ne "NULL"} {
    [$block findNet $name] setDoNotTouch 1
  }
}

set cells_after [cell_state $block]
set moved 0
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $state} {
    utl::warn FLW 1115 "cell $name changed: $state"
    incr moved
  }
}
if {$moved > 0 || [dict size $cells_after] != [dict size $cells_before]} {
  utl::error FLW 1116 "refused: $moved cells changed master, place or orientation, cell count [dict size $cells_before] -> [dict size $cells_after]"
}
utl::info FLW 1117 "instance check: [dict size $cells_after] cells keep master, place and orientation"

# ------------------------------------------------------------------------------
# Patched layout without the touched wires
# ------------------------------------------------------------------------------
set listing [open $::env(RESULTS_DIR)/change_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts $listing "$name removed"
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $listing "$name [expr {$name in $new_nets || [string match *_scan_q $name] ? "new" : "changed"}]"
}
close $listing

set edits_file [open $::env(RESULTS_DIR)/change_edits.txt w]
puts $edits_file [format "%-10s %-56s %-32s %s" source pin from to]
puts $edits_file [join $record "\n"]
close $edits_file

write_def $::env(RESULTS_DIR)/6_change_patched.def
utl::info FLW 1118 "[llength $record] pin changes, [dict size $touched] nets touched, [llength $removed] removed"
