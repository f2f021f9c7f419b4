# Detailed route and antenna repair

source flow/common.tcl
set out $::env(OUT)
load_stage $out/8_groute.odb slow ""

lassign $grade(signal_layers,[level]) bottom top
lassign $grade(clock_layers,[level]) clock_bottom clock_top
set_routing_layers -signal $bottom-$top -clock $clock_bottom-$clock_top
set route_args [list -verbose 1 -output_drc $out/reports/9_route_drc.rpt -drc_report_iter_step 10]
detailed_route {*}$route_args

# Antennas
# Each round of diodes reroutes only the nets that they touch
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin 20
  detailed_route {*}$route_args
}
check_antennas -report_file $out/reports/9_route_antennas.txt

write_db $out/9_route.odb
