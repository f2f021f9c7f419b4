# Top hold repair in shift mode, after the functional repair of flow/hold.tcl
# In shift the scan mux clocks the control domain from clk, and the scan ports carry the
# shift budgets, so the scan inputs, the links between flops and the scan outputs need
# hold of their own: the third top missed 388 ps at SS from scan_in into the control
# domain and 14.8 ps at FF at 34 scan_out ports, which functional repair cannot see.
# Shift mode's constraints at both corners, scan_en and scan_mode held at 1.

source flow/common.tcl
set out $::env(OUT)
load_stage $out/7_hold.odb {slow fast} placement 0 shift

unset_dont_use [get_lib_cells */HB*]
set before [llength [[ord::get_db_block] getInsts]]
report_slack "shift mode before hold repair"
repair_timing -hold -hold_margin 10 -max_buffer_percent 5
detailed_placement
estimate_parasitics -placement
report_slack "shift mode after hold repair"
puts "shift-mode hold repair added [expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells"

check_placement -verbose
global_connect
write_db $out/7_hold.odb
