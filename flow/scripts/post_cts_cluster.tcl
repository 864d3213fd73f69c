# ------------------------------------------------------------------------------
# post_cts_cluster.tcl : early SRAM clocks and slot clock arrival
# ------------------------------------------------------------------------------
# Each bank's four SRAM clock pins get a buffer of their own, fed from the
# tree net whose arrival lies closest to SRAM_CLOCK_LEAD ahead of the mean
# arrival at the bank's output registers. Slow-corner arrivals are used.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lead $::env(SRAM_CLOCK_LEAD)
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_arrival {name} {
  set pin [get_pins $name]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    utl::error FLW 943 "no clock arrival at $name"
  }
  return $arrival
}

# The later of a pin's rise and fall arrivals: a tree net behind an odd
# number of inverters carries the registers' edge as a fall.
proc pin_arrival_edges {name} {
  set pin [get_pins $name]
  set arrival -1e9
  foreach property {arrival_max_rise arrival_max_fall} {
    set value [get_property $pin $property]
    if {$value ne "" && $value ne "INF" && $value ne "-INF"} {
      set arrival [expr {max($arrival, $value)}]
    }
  }
  if {$arrival == -1e9} {
    utl::error FLW 948 "no clock arrival at $name"
  }
  return $arrival
}

# Input pins on a net, as instance/pin names
proc load_pins {net} {
  set names {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $names
}

# Nets of the free core clock tree: from the clock port through buffers and
# inverters only. The ring clock's tree and every branch behind a clock gate
# must never feed an SRAM, which would then run on the wrong clock or stop
# with the gate's enable.
set tree_nets [dict create]
set queue [list [[$block findBTerm $::env(SRAM_CLOCK_PORT)] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $tree_nets $net]} {
    continue
  }
  dict set tree_nets $net 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

# Tree nets that may take one more load
set candidates {}
foreach net [dict keys $tree_nets] {
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$driver eq "" || $loads >= 7} {
    continue
  }
  set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  set box [[$driver getInst] getBBox]
  lappend candidates [list $net [pin_arrival $name] [$box xCenter] [$box yCenter]]
}

# One buffer for each bank
array set bank_pins {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name term net_name
  regexp {^(u_bank[0-9]+)\.} $inst_name -> bank
  lappend bank_pins($bank) [list $inst_name $term]
}
foreach bank [lsort [array names bank_pins]] {
  set registers [get_cells -quiet [list $bank.a_data* $bank.b_data*]]
  set register_arrivals {}
  foreach cell $registers {
    lappend register_arrivals [pin_arrival "[get_full_name $cell]/CLK"]
  }
  if {![llength $register_arrivals]} {
    utl::error FLW 944 "no output registers found in $bank"
  }
  set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]

  # Centre of the bank's clock pins
  set xs {}
  set ys {}
  foreach pin $bank_pins($bank) {
    lassign $pin inst_name term
    set box [[[$block findInst $inst_name] findITerm $term] getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]

  # Feed nets are ranked by their arrival against the target less the
  # buffer's stage (SRAM_CLOCK_STAGE) and by distance, then tried in turn:
  # the one whose measured arrival at the SRAM pins lies closest is kept.
  set target [expr {$register_mean - $lead}]
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate net arrival cx cy
    set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu) / 1000.0}]
    lappend ranked [list [expr {abs($arrival + $::env(SRAM_CLOCK_STAGE) - $target) + 0.5 * $distance}] $candidate]
  }
  set ranked [lsort -real -index 0 $ranked]

  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_$bank"]
  $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block "clknet_sram_$bank"]
  $sram_net setSigType CLOCK
  [$buffer findITerm X] connect $sram_net
  foreach pin $bank_pins($bank) {
    lassign $pin inst_name term
    [[$block findInst $inst_name] findITerm $term] connect $sram_net
  }
  # A feed net's other loads arrive later once the buffer and its wire hang
  # on it, and so does every register behind them: each trial measures that
  # push on the net's loads against their arrival without the buffer, and
  # the push counts SRAM_CLOCK_PUSH_WEIGHT times against a candidate. Left
  # out, feeds on one branch of the tree put 50 port registers 0.5 ns after
  # the mean arrival.
  lassign [lindex $bank_pins($bank) 0] probe_inst probe_term
  set tries [lrange $ranked 0 [expr {$::env(SRAM_CLOCK_TRIES) - 1}]]
  [$buffer findITerm A] disconnect
  estimate_parasitics -placement
  array unset base
  foreach entry $tries {
    foreach load [load_pins [lindex $entry 1 0]] {
      set base($load) [pin_arrival_edges $load]
    }
  }
  set best ""
  set best_score 1e9
  foreach entry $tries {
    set candidate [lindex $entry 1]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $candidate 0]
    estimate_parasitics -placement
    set error [expr {abs([pin_arrival "$probe_inst/$probe_term"] - $target)}]
    set push 0.0
    foreach load [load_pins [lindex $candidate 0]] {
      if {[info exists base($load)]} {
        set push [expr {max($push, [pin_arrival_edges $load] - $base($load))}]
      }
    }
    set score [expr {$error + $::env(SRAM_CLOCK_PUSH_WEIGHT) * $push}]
    if {$score < $best_score} {
      set best_score $score
      set best $candidate
      set best_error $error
      set best_push $push
    }
  }
  lassign $best feed feed_arrival
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $feed
  set index [lsearch -exact -index 0 $candidates $feed]
  set candidates [lreplace $candidates $index $index]
  utl::info FLW 945 [format "%s: registers at %.3f ns, SRAM feed %s at %.3f ns, %.3f ns off the target, its loads %.3f ns later" \
    $bank $register_mean [$feed getName] $feed_arrival $best_error $best_push]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Arrivals after the join, for the log
foreach entry $::sram_clock_pins {
  lassign $entry inst_name term
  utl::info FLW 946 [format "%s/%s clock at %.3f ns" $inst_name $term [pin_arrival "$inst_name/$term"]]
}
foreach slot [get_cells -quiet -filter "ref_name == $::env(SLOT_MASTER)" *] {
  utl::info FLW 947 [format "%s/clk at %.3f ns" [get_full_name $slot] [pin_arrival "[get_full_name $slot]/clk"]]
}

source $::env(FLOW_SCRIPTS)/post_cts.tcl

# Hold in the other modes that the level names (capture), then legal again
source $::env(FLOW_SCRIPTS)/level_mode.tcl
repair_hold_other_modes $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
