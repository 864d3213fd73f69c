# ------------------------------------------------------------------------------
# layer_rc.tcl : wire and via parasitics of the flow
# ------------------------------------------------------------------------------
# The platform's settings give every via a tenth of the resistance that the
# technology LEF gives for one cut, so extraction in the flow read long,
# via-rich nets about three times less resistive than sign-off does. The
# wires keep the platform's values, and each cut layer takes its LEF value.
source $::env(PLATFORM_DIR)/setRC.tcl

set lef [open $::env(TECH_LEF)]
set layer ""
set cut 0
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} {
      utl::error FLW 966 "cut layer $layer of the technology LEF is not in the design"
    }
    $tech_layer setResistance $ohms
    if {$layer ne "Cont"} {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
    lappend via_values $layer $ohms
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
    set cut 0
  }
}
close $lef
if {![info exists via_values]} {
  utl::error FLW 967 "no cut resistance found in $::env(TECH_LEF)"
}
utl::info FLW 968 "via resistance per cut (ohm): $via_values"
