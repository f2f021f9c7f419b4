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
# An M9 pair runs up the middle of the vertical channel and an M8 pair along the central
# channel, to feed the repeaters there
set top_pitch 24.0
set top_width 1.6
set top_spacing 1.6
set pair_half [expr {$top_width + $top_spacing / 2}]
set west_box [[[$block findInst u_dec0] getBBox] xMax]
set east_box [[[$block findInst u_dec1] getBBox] xMin]
set south_box [[[$block findInst u_dec0] getBBox] yMax]
set north_box [[[$block findInst u_dec2] getBBox] yMin]
set channel_x [expr {($west_box + $east_box) / 2.0 / $dbu}]
set channel_y [expr {($south_box + $north_box) / 2.0 / $dbu}]
set core [$block getCoreArea]
set m9_offset [expr {fmod($channel_x - $pair_half - [$core xMin] / double($dbu), $top_pitch)}]
set m8_offset [expr {fmod($channel_y - $pair_half - [$core yMin] / double($dbu), $top_pitch)}]

# Standard cells and the top straps
# The via cut pitches keep V6 and V8 at the deck's spacing, which pdngen's default arrays break
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $m9_offset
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
define_pdn_grid -name partition -macro -cells bhs_dec -voltage_domains CORE -obstructions {M7}
add_pdn_connect -grid partition -layers {M6 M9} -cut_pitch 0.114 -max_columns 4

pdngen

# Every supply pin on its net, and each net one connected grid
# The kit gives M8 and M9 no resistance, which the grid analysis needs
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
check_supplies 0

write_db $flow_dir/3_pdn.odb
