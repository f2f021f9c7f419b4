# ECO on the routed database: the last slew, setup and hold misses, measured on the
# extracted wires, are repaired in place and only the nets that changed are routed again

source flow/common.tcl
set out $::env(OUT)

# Both corners, on parasitics extracted from the routed wires
load_stage $out/9_route.odb {slow fast} extracted
set block [ord::get_db_block]
report_slack "routed"

# Each net's pins, their cells and places, to find afterwards the nets that changed
proc net_signatures {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend pins [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}
set before [net_signatures]
set cells_before [llength [$block getInsts]]

# Repair: slew and capacitance first, then setup at SS, then hold with setup in view
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -repair_tns 100
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
set_dont_use [get_lib_cells */HB*]

# Unchanged cells stay where they are: only new and resized cells are legalised
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Nets whose pins changed lose their wires, and are routed again
set after [net_signatures]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "ECO: [expr {[llength [$block getInsts]] - $cells_before}] cells added, $rerouted nets to route again"
global_route -end_incremental

lassign $grade(signal_layers,[level]) bottom top
lassign $grade(clock_layers,[level]) clock_bottom clock_top
set_routing_layers -signal $bottom-$top -clock $clock_bottom-$clock_top
detailed_route -verbose 1 -output_drc $out/reports/10_eco_drc.rpt -drc_report_iter_step 10
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin 20
  detailed_route -verbose 1 -output_drc $out/reports/10_eco_drc.rpt -drc_report_iter_step 10
}
check_antennas -report_file $out/reports/10_eco_antennas.txt
check_placement -verbose
global_connect
write_db $out/10_eco.odb
