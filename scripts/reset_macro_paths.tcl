# ==============================================================================
# reset_macro_paths.tcl : asynchronous reset paths into SRAM port B
# ==============================================================================

set check_title "reset macro paths"
source [file join [file dirname [info script]] check_inputs.tcl]

proc require_port {name} {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    read_fail "no port $name in [setting DESIGN_NAME]"
  }
  return $port
}

# Registers whose output pin a path passes, in order. A path that starts at
# a data port passes a register only through its clear or preset arc.
proc path_registers {path} {
  set registers {}
  foreach pin [lreverse [$path pins]] {
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $::register_cells $cell]} {
      lappend registers $cell
    }
  }
  return $registers
}

read_settings [require_env RESET_MACROS_SETTINGS]
set netlist    [require_file [require_env RESET_MACROS_NETLIST]]
set report     [require_env RESET_MACROS_REPORT]
set sram       [setting SRAM_MASTER]
set design     [setting DESIGN_NAME]
set per_pin    [require_env RESET_MACROS_PATHS_PER_PIN]

# ==============================================================================
# Netlist
# ==============================================================================
# Partitions are read as their timing views, as every macro is.
foreach path [setting SLOW_LIB_FILES] {
  read_liberty [require_file $path]
}
read_verilog $netlist
link_design $design

# A cell without a Liberty view would be an empty box, through which no path
# is searched
set references {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical]} {
    dict set references [get_property $cell ref_name] 1
  }
}
foreach reference [dict keys $references] {
  if {![llength [get_lib_cells -quiet */$reference]]} {
    read_fail "cell $reference has no Liberty view"
  }
}

set macros [get_cells -hierarchical -quiet -filter "ref_name == $sram" *]
if {![llength $macros]} {
  read_fail "no instance of $sram in $design"
}

# Every input of port B but its clocks
set port_b_pins {}
foreach cell $macros {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    if {[string match B_* $name] && ![string match *CLK $name] && ![get_property $pin is_register_clock]} {
      lappend port_b_pins $pin
    }
  }
}
if {![llength $port_b_pins]} {
  read_fail "no port-B input pin found on the $sram instances"
}

# ==============================================================================
# Functional mode
# ==============================================================================
# Clocks on their pins, so that clock networks are timed as clocks and a data
# path ends at the registers they clock. The period does not matter here.
foreach name [require_env RESET_MACROS_CLOCKS] {
  create_clock -name $name -period 10.0 [require_port $name]
}

set held {}
foreach hold [split [string trim [require_env RESET_MACROS_HOLD]]] {
  if {![regexp {^([^=]+)=([01])$} $hold -> name value]} {
    read_fail "cannot read the held pin '$hold'"
  }
  set_case_analysis $value [require_port $name]
  lappend held $hold
}

set ::register_cells {}
foreach cell [all_registers -cells] {
  dict set ::register_cells [get_full_name $cell] 1
}

# Static timing leaves the clear and preset arcs of registers out of its
# path search. They are the arcs under test here, so they are switched on.
set sta_preset_clear_arcs_enabled 1

# ==============================================================================
# Paths from each reset pin
# ==============================================================================
set reset_ports [require_env RESET_MACROS_PORTS]
set rows {}
set summary {}
set by_register {}
set verdicts {}
set status 0
foreach name $reset_ports {
  set port [require_port $name]

  # The search must be seen to pass a clear arc, or a missing path proves nothing
  set cleared [find_timing_paths -from $port -through [all_registers -output_pins] -unconstrained \
                 -group_path_count 1 -endpoint_path_count 1]
  if {![llength $cleared]} {
    read_fail "no path from $name passes a clear or preset arc"
  }
  set witness [lindex [path_registers [[lindex $cleared 0] path]] 0]

  # Paths that differ only in the gates between registers count once
  set ends [find_timing_paths -from $port -to $port_b_pins -unconstrained -unique_paths_to_endpoint \
              -group_path_count [expr {[llength $port_b_pins] * $per_pin}] -endpoint_path_count $per_pin]
  set found {}
  set endpoints {}
  set cleared_registers {}
  set group_pins {}
  foreach end $ends {
    set pin [get_full_name [$end pin]]
    set passed [path_registers [$end path]]
    if {![llength $passed]} {
      read_fail "a path from $name to $pin passes no register"
    }
    dict incr endpoints $pin
    if {[dict exists $found $pin $passed]} {
      continue
    }
    dict set found $pin $passed 1
    set register [lindex $passed end]
    dict lappend cleared_registers $register $pin
    lappend rows [list $name $pin [join $passed " > "]]
  }
  set full [llength [lsearch -all -exact [dict values $endpoints] $per_pin]]

  # Registers by bus, bit indices dropped
  set groups {}
  dict for {register pins} $cleared_registers {
    regsub -all {\[[0-9]+\]} $register {[*]} group
    dict lappend groups $group $register
    foreach pin $pins {
      dict set group_pins $group $pin 1
    }
  }
  dict for {group registers} $groups {
    lappend by_register [list $name $group [llength $registers] [dict size [dict get $group_pins $group]]]
  }

  set paths [llength [concat {*}[dict values [dict map {pin chains} $found { dict keys $chains }]]]]
  if {$paths} {
    set status 1
    lappend verdicts [format "FAIL %s reaches %d port-B pins through %d registers it clears asynchronously (%d paths%s)" \
                        $name [dict size $endpoints] [dict size $cleared_registers] $paths \
                        [expr {$full ? ", $full pins at the search limit of $per_pin" : ""}]]
  } else {
    lappend verdicts [format "PASS %s reaches no port-B pin (clear arcs searched, the first through %s)" $name $witness]
  }
  lappend summary [list $name $paths [dict size $endpoints] [dict size $cleared_registers]]
}

# ==============================================================================
# Report
# ==============================================================================
set out [open $report w]
foreach channel [list stdout $out] {
  puts $channel [format "%-20s %s" netlist $netlist]
  puts $channel [format "%-20s %s" design $design]
  puts $channel [format "%-20s %d of %s" macros [llength $macros] $sram]
  puts $channel [format "%-20s %d" port_b_pins [llength $port_b_pins]]
  puts $channel [format "%-20s %s" held [join $held " "]]
  puts $channel [format "%-20s %s" reset_pins [join $reset_ports " "]]

  puts $channel ""
  puts $channel [format "%-12s %8s %10s %10s" reset paths pins registers]
  foreach row $summary {
    puts $channel [format "%-12s %8d %10d %10d" {*}$row]
  }

  if {[llength $by_register]} {
    puts $channel ""
    puts $channel [format "%-12s %-56s %9s %11s" reset "registers cleared last" registers port_b_pins]
    foreach row [lsort -index 1 -dictionary $by_register] {
      puts $channel [format "%-12s %-56s %9d %11d" {*}$row]
    }
  }

  puts $channel ""
  foreach line $verdicts {
    puts $channel $line
  }
}
close $out

# Every path, by its pin
set listing [open [file rootname $report]_paths.txt w]
puts $listing [format "%-12s %-48s %s" reset port_b_pin "registers passed"]
foreach row [lsort -index 1 -dictionary $rows] {
  puts $listing [format "%-12s %-48s %s" {*}$row]
}
close $listing
exit $status
