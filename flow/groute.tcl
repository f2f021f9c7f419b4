# Global route, repair on its parasitics, antenna repair

source flow/common.tcl
set out $::env(OUT)
load_stage $out/7_hold.odb slow

# Layers
# The router keeps clock nets that drive no register, the trunk, on the clock layers. Leaf
# nets route with the signals.
lassign $grade(signal_layers,[level]) bottom top
lassign $grade(clock_layers,[level]) clock_bottom clock_top
set_routing_layers -signal $bottom-$top -clock $clock_bottom-$clock_top

# Short clock nets route with the signals. The tree gives each clock gate's output a
# buffer of its own, and at the top 64 such nets of a few microns, each held to the two
# clock layers with double spacing, left global route with overflow in the control block.
set block [ord::get_db_block]
set short_limit [expr {20 * [$block getDbUnitsPerMicron]}]
set released 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    lassign [[$term getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span < $short_limit && [llength [$net getBTerms]] == 0} {
    $net setSigType SIGNAL
    $net setNonDefaultRule NULL
    incr released
  }
}
puts "$released short clock nets route as signals"
set_global_routing_layer_adjustment $bottom-$top 0.25
pin_access

# Overflow stops the stage, with its map in the congestion report
file mkdir $out/reports
global_route -congestion_iterations 50 -congestion_report_file $out/reports/8_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack "after global route"

# Repair on the router's parasitics
# Routed wires gave up to half as much slew again as this estimate: in the second
# partition build, 298 pins missed the 80 ps limit at SS after detailed routing, most of
# them on placement buffers with 25 to 51 loads (a BUFx5 with 51 at about 120 ps). The
# margin of 25% aims these nets at 60 ps here.
hold_feeds 0
repair_design -slew_margin 25 -cap_margin 5
hold_feeds 1
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_slack "after repair"

# Antennas
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $out/reports/8_groute_antennas.txt

global_connect
write_guides $out/8_groute.guide
write_db $out/8_groute.odb
