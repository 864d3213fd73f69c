# ------------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis script for one level
# ------------------------------------------------------------------------------
# Run as: gatesyn tools/synth.tcl
# Settings come from the environment, set by tools/tools.mk.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top      [setting SYNTH_TOP]
set filelist [setting SYNTH_FILELIST]
set sdc      [setting SYNTH_SDC]
set netlist  [setting SYNTH_NETLIST]
set reports  [setting SYNTH_REPORTS]
set root     [setting SYNTH_ROOT [pwd]]

foreach name {top filelist sdc netlist reports} {
  if {[set $name] eq ""} {
    puts stderr "synth.tcl: SYNTH_[string toupper $name] is not set"
    exit 2
  }
}
file mkdir $reports

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The first Liberty file sets the units, so the standard cells come first.
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}
foreach lef [setting SYNTH_LEFS] {
  read_lef $lef
}
set_dont_use [setting SYNTH_DONT_USE]

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
# The file list holds one source a line, relative to the repository root;
# +incdir+ lines, comments and '-f LIST' lines (another list read in place)
# are accepted.
set sources {}
set includes {}
proc read_filelist {filelist depth} {
  global sources includes root
  if {$depth > 8} {
    puts stderr "synth.tcl: file lists nested deeper than 8 at $filelist"
    exit 2
  }
  if {![file readable $filelist]} {
    puts stderr "synth.tcl: cannot read the file list $filelist"
    exit 2
  }
  set handle [open $filelist]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach line $lines {
    set line [string trim [regsub {//.*$|#.*$} $line ""]]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^\+incdir\+(.+)$} $line -> dirs]} {
      foreach dir [split [string trimright $dirs +] +] {
        lappend includes [file join $root $dir]
      }
      continue
    }
    if {[regexp {^-f\s+(\S+)$} $line -> inner]} {
      read_filelist [file join $root $inner] [expr {$depth + 1}]
      continue
    }
    if {[string match -* $line]} {
      puts stderr "synth.tcl: option '$line' in $filelist is not understood"
      exit 2
    }
    lappend sources [file join $root $line]
  }
}
read_filelist $filelist 0

set read_options [list -top $top]
foreach dir $includes {
  lappend read_options -include $dir
}
foreach module [setting SYNTH_BLACKBOXES] {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$sources

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# Registers keep their names, polarity and number, so that the sign-off
# checks against the RTL can pair them and every flop can take a scan twin.
set_register_policy keep
set_keep_registers
set design_rules {-same_polarity -keep_macros}
# A hardened partition has no Liberty here, so its pins are not guessed to
# be clocks or resets by their names.
if {[setting SYNTH_BLACKBOXES] ne ""} {
  lappend design_rules -plain_box_pins
}
set_design_rules {*}$design_rules
set_thread_count [setting SYNTH_THREADS 4]

read_sdc -read_dir /opt/signoff $sdc

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synthesize -effort [setting SYNTH_EFFORT medium]

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 4 > $reports/synth_paths.txt
write_netlist $netlist
