# Top hold repair after global route, on the router's parasitics: the crossings between
# the core and control domains at the fast corner alone (PASS=cross), then shift mode at
# both corners (PASS=shift), as flow/hold_cross.tcl and flow/hold_shift.tcl do after the
# tree. The global-route stage leaves the crossings out of its two-corner hold repair, and
# on the sixth top they came out of it at -24.3 ps at FF (llr_table to u_dist/row).

source flow/common.tcl
set out $::env(OUT)
set pass $::env(PASS)

if {$pass eq "cross"} {
  load_stage $out/8_groute.odb fast global_routing

  # Slow-corner ratio on late data, so that no hold buffer lands on a path that setup at
  # SS needs (see flow/hold_cross.tcl)
  set_timing_derate -late -data -cell_delay 1.8
  set_timing_derate -late -data -net_delay 1.8
  set buffer_percent 2
} else {
  load_stage $out/8_groute.odb {slow fast} global_routing 0 shift
  set buffer_percent 5
}

# Routing layers as the global-route stage set them
lassign $grade(signal_layers,[level]) bottom top
lassign $grade(clock_layers,[level]) clock_bottom clock_top
set_routing_layers -signal $bottom-$top -clock $clock_bottom-$clock_top
set_global_routing_layer_adjustment $bottom-$top 0.25

unset_dont_use [get_lib_cells */HB*]
set before [llength [[ord::get_db_block] getInsts]]
report_slack "$pass before hold repair"
global_route -start_incremental
repair_timing -hold -hold_margin 10 -max_buffer_percent $buffer_percent
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_slack "$pass after hold repair"
puts "$pass hold repair added [expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells"

check_placement -verbose
global_connect
write_guides $out/8_groute.guide
write_db $out/8_groute.odb
