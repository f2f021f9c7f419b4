# Stage reports at one corner: slow for setup, fast for hold, with that corner's derates

source flow/common.tcl
set out $::env(OUT)
set stage $::env(STAGE)
set role $::env(ROLE)

# Parasitics from the stage's own wiring: extracted once routed, else the router's or the
# placement's estimate
set parasitics [dict get {5_place placement 6_repair placement 7_cts placement 7_hold placement
  8_groute global_routing 9_route extracted final extracted} $stage]
load_stage $out/$stage.odb $role $parasitics 0

set report $out/reports/${stage}_$role.txt
file mkdir $out/reports
set side [expr {$role eq "fast" ? "min" : "max"}]
report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_worst_slack -$side -digits 1 >> $report
report_tns -$side -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
if {$::clock_tree_built} {
  report_clock_skew -digits 1 >> $report
  report_clock_min_period >> $report
}

# Sizes: cells, flavours, flops and area over the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set counts {cells 0 taps 0 flops 0 clock_gates 0 buffers 0 LVT 0 RVT 0 SLVT 0}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  if {[string match SDFH* $name]} { dict incr counts flops }
  if {[string match ICG* $name]} { dict incr counts clock_gates }
  if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
  dict incr counts [dict get {L LVT R RVT SL SLVT} [regsub {.*_ASAP7_75t_} $name {}]]
}
set file [open $report a]
puts $file ""
puts $file [format "core %.2f x %.2f um, %.0f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
puts $file [format "utilization %.1f%% (cells and taps %.0f um2, macros %.0f um2)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area]
dict for {key value} $counts { puts $file "$key $value" }
puts $file [format "SLVT share %.1f%%" [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts cells])}]]
close $file

if {$role eq "slow" && $stage ne "final"} { write_def $out/$stage.def }
