# ------------------------------------------------------------------------------
# macros_cluster.tcl : slots and SRAM banks of the cluster
# ------------------------------------------------------------------------------
# Slots 0 and 1 sit north of the bank band, 2 and 3 south of it, with the
# centre channel between the two columns. Each slot is turned so that its
# port edge faces the band and its ports lie over a logic column. The eight
# SRAMs form a centred column of four banks, north to south; in each bank the
# upper macro (R0) and the lower one (MX) face their pin edges across the
# bank's pin channel.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set site $::env(SITE_WIDTH)
set row $::env(ROW_HEIGHT)

proc instances_of {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 930 "expected $count instances of $master_name, found [llength $found]"
  }
  return [lsort -dictionary $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc snap {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

proc place_fixed {name x y orient} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Slots
# ------------------------------------------------------------------------------
# Slot instances sort by their number, since slots 2 and up sit in generate
# blocks whose names sort ahead of u_slot0.
proc slot_number {name} {
  if {![regexp {u_slot([0-9]+)$} $name -> number]} {
    utl::error FLW 934 "slot instance $name has no number"
  }
  return $number
}
set slots {}
foreach name [instances_of $::env(SLOT_MASTER) 4] {
  lappend slots [list [slot_number $name] $name]
}
set slots [lmap entry [lsort -integer -index 0 $slots] {lindex $entry 1}]
lassign [master_size $::env(SLOT_MASTER)] slot_width slot_height
set gap $::env(SLOT_EDGE_GAP)
set east_x [snap [expr {$slot_width + $::env(SLOT_CHANNEL)}] $site]
if {$east_x + $slot_width > $die_width + 1e-6} {
  utl::error FLW 931 "slots and channel are wider than the die"
}
set north_y [expr {$die_height - $gap - $slot_height}]

place_fixed [lindex $slots 0] 0.0     $north_y R0
place_fixed [lindex $slots 1] $east_x $north_y MY
place_fixed [lindex $slots 2] 0.0     $gap     MX
place_fixed [lindex $slots 3] $east_x $gap     R180

# ------------------------------------------------------------------------------
# Bank band
# ------------------------------------------------------------------------------
set band_bottom [expr {$gap + $slot_height}]
set band_top $north_y
set strip $::env(BAND_STRIP)
set bank_pitch [expr {($band_top - $band_bottom - 2 * $strip) / 4.0}]

set srams [instances_of $::env(SRAM_MASTER) 8]
lassign [master_size $::env(SRAM_MASTER)] sram_width sram_height
set column_x [snap [expr {($die_width - $sram_width) / 2.0}] $site]
set channel $::env(SRAM_PIN_CHANNEL)
if {2 * $sram_height + $channel > $bank_pitch} {
  utl::error FLW 932 "a bank does not fit in its [format %.2f $bank_pitch] um of band"
}

# Instances sort as u_bank0 .. u_bank3, each with its hi and lo macro.
for {set bank 0} {$bank < 4} {incr bank} {
  set centre [expr {$band_top - $strip - ($bank + 0.5) * $bank_pitch}]
  set lower_y [snap [expr {$centre - $channel / 2.0 - $sram_height}] $row]
  set upper_y [expr {$lower_y + $sram_height + $channel}]
  lassign [lrange $srams [expr {2 * $bank}] [expr {2 * $bank + 1}]] first second
  place_fixed $first  $column_x $upper_y R0
  place_fixed $second $column_x $lower_y MX
  utl::info FLW 933 "bank $bank: $first R0 at y $upper_y, $second MX at y $lower_y"
}

# ------------------------------------------------------------------------------
# Density in the pin channels
# ------------------------------------------------------------------------------
# Only Metal4 between the macros' straps runs north-south over the column.
# Logic that serves several banks, such as the read crossbar, would settle in
# the middle channels and cross the macros there, so the channels are capped
# at a density that holds the banks' own registers and ties and little more.
set column_blockage [odb::dbBlockage_create $block \
  [expr {round($column_x * $dbu)}] [expr {round($band_bottom * $dbu)}] \
  [expr {round(($column_x + $sram_width) * $dbu)}] [expr {round($band_top * $dbu)}]]
$column_blockage setMaxDensity $::env(SRAM_CHANNEL_DENSITY)

# ------------------------------------------------------------------------------
# Centre channels
# ------------------------------------------------------------------------------
# The channels between the slot columns carry the cascade and ring wires to
# the north and south pins on Metal2 and Metal4. Cells placed there would
# take those tracks, so the channels hold no cells, but for a strip of
# PORT_BUFFER_ROWS rows at the die edge that holds the pins' port buffers.
set port_strip [expr {$::env(PORT_BUFFER_ROWS) * $row}]
foreach {y_low y_high} [list $port_strip $band_bottom $band_top [expr {$die_height - $port_strip}]] {
  odb::dbBlockage_create $block \
    [expr {round($slot_width * $dbu)}] [expr {round($y_low * $dbu)}] \
    [expr {round($east_x * $dbu)}] [expr {round($y_high * $dbu)}]
}
