# ------------------------------------------------------------------------------
# scan_swap.tcl : every flip-flop becomes a scan flip-flop
# ------------------------------------------------------------------------------
# Runs after the floorplan and before the power grid. The scan data pins stay
# open until the chains are stitched after the first global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster $::env(SCAN_FLOP)]
if {$scan_master eq "NULL"} {
  utl::error FLW 910 "scan flop $::env(SCAN_FLOP) is not in the libraries"
}

set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_port eq "NULL"} {
  utl::error FLW 911 "no port $::env(SCAN_ENABLE_PORT)"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  $enable_port connect $enable_net
}

# Plain flops: sequential standard cells with a clock and a data pin that
# have no scan or gate pin. Clock gates and scan flops are left alone.
proc is_plain_flop {master} {
  if {![$master isSequential] || [$master getType] ne "CORE"} {
    return 0
  }
  foreach pin {CLK D Q} {
    if {[$master findMTerm $pin] eq "NULL"} {
      return 0
    }
  }
  foreach pin {SCD SCE GATE} {
    if {[$master findMTerm $pin] ne "NULL"} {
      return 0
    }
  }
  return 1
}

set flops {}
foreach inst [$block getInsts] {
  if {[is_plain_flop [$inst getMaster]]} {
    lappend flops $inst
  }
}

set swapped 0
foreach inst $flops {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  foreach {pin net} $connections {
    if {[$scan_master findMTerm $pin] eq "NULL"} {
      utl::error FLW 912 "$name ($master_name) uses pin $pin, which $::env(SCAN_FLOP) lacks"
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $enable_net
  incr swapped
}

utl::info FLW 913 "swapped $swapped flops for $::env(SCAN_FLOP)"
