# Top power grid
# Run from the project root: openroad -exit flow/top/pdn.tcl

source flow/common.tcl
set_thread_count 4

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow_top"}]
read_db $flow_dir/2_floorplan.odb
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap positions
# pdngen places a strap's centre line at its offset. An M9 pair runs up the middle of the
# vertical channel.
set m9_width 2.0
set m9_spacing 1.0
set m9_pitch 6.0
set west_box [[[$block findInst u_dec0] getBBox] xMax]
set east_box [[[$block findInst u_dec1] getBBox] xMin]
set channel_x [expr {($west_box + $east_box) / 2.0 / $dbu}]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set m9_offset [expr {fmod($channel_x - ($m9_width + $m9_spacing) / 2 - $core_x, $m9_pitch)}]

# M8 keeps 1 um from the pads of the partitions' via stacks (M8.S.8), and their supply
# pin pairs leave 1.44 um free for it in every 5.4 um, at y = 3.93 to 5.37 um modulo
# 5.4 um in both rows. One pattern therefore serves the whole L: VSS centred at 4.65 um
# modulo 10.8 um, and VDD 5.4 um above.
set m8_width 1.42
set m8_pitch 10.8
set m8_step [expr {$m8_pitch / 2}]
set m8_centre 4.65
set m8_offset [expr {fmod($m8_centre - $core_y, $m8_pitch)}]

# Standard cells and the top straps
# The via cut pitches keep V6 and V8 at the deck's spacing, which pdngen's default arrays break
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_step - $m8_width}] -pitch $m8_pitch \
  -offset $m8_offset -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: supply pins on M4, under their own M5 straps
define_pdn_grid -name sram -macro -cells {fakeram7_256x256 fakeram_256x64} -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Partitions: supply pins on M6, joined from the M9 straps above by stacked vias
# M7 stays free of straps over them, for the signals that cross the partitions. Four via
# columns keep each stack's M7 pad at 0.63 um across, under the deck's 640 nm (M7.W.2):
# as wide as the 1.6 um M9 strap, the pads broke it 421 times on the third top.
# The core grid's M8 stops at a partition, so each row of partitions carries the M8
# pattern in a grid of its own, measured from the row's lower edge.
# The M8 pattern above was measured on rows whose lowest VDD pin on M6 lay at 2.643 um
# (R0 and MY) and 0.993 um (MX and R180) modulo 5.4 um. A row placed at another phase, as
# the north row is with its channel held under 12 um, moves its pattern with it.
proc lowest_vdd_pin {inst} {
  set bottom [[$inst getBBox] yMin]
  set height [[$inst getMaster] getHeight]
  set flipped [expr {[$inst getOrient] in {MX R180}}]
  set low ""
  foreach mpin [[[$inst getMaster] findMTerm VDD] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M6"} { continue }
      set y [expr {$flipped ? $bottom + $height - [$box yMax] : $bottom + [$box yMin]}]
      if {$low eq "" || $y < $low} { set low $y }
    }
  }
  return [expr {$low / double($::dbu)}]
}

foreach row {{u_dec0 u_dec1} {u_dec2 u_dec3}} {
  set name partition_[lindex $row 0]
  set inst [$block findInst [lindex $row 0]]
  set bottom [expr {[[$inst getBBox] yMin] / double($dbu)}]
  set reference [expr {[$inst getOrient] in {MX R180} ? 0.993 : 2.643}]
  set shift [expr {fmod([lowest_vdd_pin $inst] - $reference + 2.7 + 540.0, 5.4) - 2.7}]
  set row_centre [expr {$m8_centre + $shift}]
  puts [format "%s: M8 pattern moved %.3f um with the row" $name $shift]
  set first [expr {int(ceil(($bottom + $m8_width / 2 - $row_centre) / $m8_step))}]
  define_pdn_grid -name $name -macro -instances $row -voltage_domains CORE -obstructions {M7}
  add_pdn_stripe -grid $name -layer M8 -width $m8_width -spacing [expr {$m8_step - $m8_width}] -pitch $m8_pitch \
    -offset [expr {$row_centre + $first * $m8_step - $bottom}] -starts_with [expr {$first % 2 ? "POWER" : "GROUND"}]
  add_pdn_connect -grid $name -layers {M6 M9} -cut_pitch 0.114 -max_columns 4
  add_pdn_connect -grid $name -layers {M8 M9} -cut_pitch 0.114
}

pdngen

# M8 across the channels
# pdngen ends the core grid's M8 1 um short of a partition's grid and trims every strap
# to its last via, which leaves each M8 line cut at the channels. We close those gaps (up
# to 6 um) between pieces of one net on one line, so that each M8 strap crosses the L.
set m8 [[$block getTech] findLayer M8]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set lines [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m8} {
        dict lappend lines "[$box yMin] [$box yMax]" [list [$box xMin] [$box xMax]]
      }
    }
  }
  set wire [odb::dbSWire_create $net ROUTED]
  dict for {span pieces} $lines {
    lassign $span low high
    set pieces [lsort -integer -index 0 $pieces]
    foreach left [lrange $pieces 0 end-1] right [lrange $pieces 1 end] {
      set gap_start [lindex $left 1]
      set gap_end [lindex $right 0]
      if {$gap_end > $gap_start && $gap_end - $gap_start <= 6 * $dbu} {
        odb::dbSBox_create $wire $m8 $gap_start $low $gap_end $high STRIPE
      }
    }
  }
}

# Every supply pin on its net, and each net one connected grid
# The kit gives M8 and M9 no resistance, which the grid analysis needs
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
check_supplies 0

write_db $flow_dir/3_pdn.odb
