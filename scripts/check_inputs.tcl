# ==============================================================================
# check_inputs.tcl : settings and input errors of the Tcl checks
# ==============================================================================
# Sourced by a check after it sets check_title, which starts every error
# line. read_fail ends the run with status 2, so that an input that cannot
# be read is told apart from a failed check.

proc read_fail {message} {
  puts "ERROR $::check_title: $message"
  exit 2
}

proc require_file {path} {
  if {$path eq "" || ![file readable $path]} {
    read_fail "cannot read '$path'"
  }
  return $path
}

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    read_fail "$name is not set"
  }
  return $::env($name)
}

# Settings as NAME: VALUE lines, in which $NAME stands for an environment
# variable. They are kept in ::settings, and setting names the file when
# one is missing.
proc read_settings {path} {
  set ::settings_file $path
  set ::settings {}
  set handle [open [require_file $path]]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^([A-Z_][A-Z0-9_]*): ?(.*)$} $line -> name value]} {
      continue
    }
    while {[regexp {\$\{?([A-Za-z_][A-Za-z0-9_]*)\}?} $value reference variable]} {
      if {![info exists ::env($variable)]} {
        read_fail "$path: $variable is not set in the environment"
      }
      set value [string map [list $reference $::env($variable)] $value]
    }
    dict set ::settings $name [string trim $value]
  }
  close $handle
}

proc setting {name} {
  if {![dict exists $::settings $name] || [dict get $::settings $name] eq ""} {
    read_fail "$name is not set in $::settings_file"
  }
  return [dict get $::settings $name]
}
