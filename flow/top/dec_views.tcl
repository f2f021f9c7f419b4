# Partition views for the top: abstract LEF and one Liberty model per corner
# Run from the project root: CORNER=slow|fast|typical openroad -exit flow/top/dec_views.tcl

source flow/common.tcl
set_thread_count 4
set ::env(DESIGN) bhs_dec

set corner $::env(CORNER)
set dec_odb [expr {[info exists ::env(DEC_ODB)] ? $::env(DEC_ODB) : "build/flow_dec/6_repair.odb"}]
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/flow_dec/views"}]
file mkdir $views

# One corner's libraries and the placed partition
read_libraries $corner
read_db $dec_odb

# Constraints
# The SDC's driving cell is dropped while it is read: write_timing_model would count it into
# every arc (about 25 ps), and the top applies its own drivers to the partition pins.
set tree_built [expr {[llength [get_cells -quiet clkbuf*]] > 0}]
set ::clock_tree_built $tree_built
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_constraints func $corner
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
if {$tree_built} { set_propagated_clock [all_clocks] }

# Parasitics: extracted once routed, else estimated from placement
# The timer takes extracted parasitics only from a SPEF. Without the read, the views of the
# eighth partition build were written with pin loads alone: 84 ps less clock latency at the
# LLR input registers at FF than sign-off's, so the fast view asked 100 ps too little hold.
set_parasitics dec
if {[grt::have_detailed_routes]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $grade(kit)/rcx_patterns.rules
  write_spef $views/bhs_dec_$corner.spef
  read_spef $views/bhs_dec_$corner.spef
} else {
  estimate_parasitics -placement
}
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3

# Views
write_timing_model -library_name bhs_dec_$corner -cell_name bhs_dec $views/bhs_dec_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/bhs_dec.lef
}
