# Hold repair at the fast corner, with setup at the slow corner in view

source flow/common.tcl
set out $::env(OUT)

# Both corners in one session, with the slow corner's constraints: hold is the same in both
# roles, and the resizer keeps each hold buffer off paths whose slow-corner setup it would
# break. Repaired at the fast corner alone, three HB4 cells went onto port inputs that
# needed 80 ps there, and cost 360 ps of setup at SS.
load_stage $out/7_cts.odb {slow fast}

# The kit's hold buffers are barred for the other stages, and free here. A margin of 10 ps
# covers what flat timing finds worse in a partition than the partition alone. Hold does not
# depend on the period, so with scan_en free the functional clock serves the shift paths too.
unset_dont_use [get_lib_cells */HB*]
set before [llength [[ord::get_db_block] getInsts]]
report_slack "before hold repair"
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
detailed_placement
estimate_parasitics -placement
report_slack "after hold repair"
if {[level] eq "top"} {
  source flow/clock_ports.tcl
  mend_scan_input_hold 10
  report_slack "after the scan inputs"
}
puts "hold repair added [expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells"

check_placement -verbose
global_connect
write_db $out/7_hold.odb
