# ECO on the routed database: threshold-voltage swaps on the extracted parasitics

source flow/common.tcl
set out $::env(OUT)

# Extracted parasitics for each corner, from a session of their own: extract_parasitics
# drops the router's patches from the database it runs on, and the sixth partition build,
# written after it, lost them (19,855 M2 minimum-area and 21,360 V1 enclosure misses in
# sign-off). Read once without a corner, the fast corner's hold came out a few ps away
# from sign-off's.
set spef_dir $out/eco_extracted
exec env DATABASE=$out/9_route.odb OUT=$spef_dir openroad -no_init -exit checks/extract.tcl >@ stdout 2>@ stderr
proc estimate_stage_parasitics {kind} {
  global spef_dir
  foreach role {slow fast} { read_spef -corner $role $spef_dir/extracted.spef }
}
load_stage $out/9_route.odb {slow fast} extracted
set block [ord::get_db_block]

proc report_misses {label} {
  report_slack $label
  puts [format "%s: %d slew pins, %d capacitance pins" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_misses "routed"

# Setup only, by Vt swaps, which keep every cell's outline and pins, so that no wire
# changes. An ECO that adds or moves cells has to route again, and this router's first
# pass then covers the whole die: on the fifth partition build, 638 repair cells on
# 1,262 nets took the route of a session of its own past 32 GB at 8 threads within 30% of
# that pass, with 1.27 million violations against the wires that it may not touch. Hold,
# slew and capacitance are therefore closed before detailed routing, and only reported
# here.
if {[sta::worst_slack -max] >= 0 && [sta::max_slew_violation_count] == 0} {
  puts "ECO: setup and slew met, $out/10_eco.odb is the routed database unchanged"
  write_db $out/10_eco.odb
  exit
}

# Each cell's outline, place and pins, to prove that the swaps changed no wire
proc outlines {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set pins {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      lappend pins [list [[$term getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]]
    }
    dict set found [$inst getName] [list [$master getWidth] [$master getHeight] [$inst getLocation] \
      [$inst getOrient] [lsort $pins]]
  }
  return $found
}
set before [outlines]
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

# The resizer tells the global router of every swapped cell, and crashes in that call
# when the router holds no routes (signal 11 in addDirtyNet). The router is therefore
# started with the stage's layers and capacity, and never ended, since ending it would
# reroute the swapped cells' nets and take their wires.
lassign $grade(signal_layers,[level]) bottom top
lassign $grade(clock_layers,[level]) clock_bottom clock_top
set_routing_layers -signal $bottom-$top -clock $clock_bottom-$clock_top
set_global_routing_layer_adjustment $bottom-$top 0.25
global_route -start_incremental

repair_timing -setup -sequence vt_swap -skip_last_gasp -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_size_down
report_misses "after the swaps"

# Slew by the same means: the driver of each net over the limit goes to the fastest
# threshold. The sixth partition build was routed with six pins at 80.1 to 84.1 ps at SS.
set report $out/eco_slew_[pid].txt
report_check_types -max_slew -violators > $report
set channel [open $report]
set lines [split [read $channel] "\n"]
close $channel
file delete $report
set faster 0
foreach line $lines {
  if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { error "ECO: no pin $name in the slew report" }
  set driver [[sta::sta_to_db_net [get_nets -of_objects $pin]] getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[$inst isDoNotTouch]} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^(\w+)_ASAP7_75t_(L|R)$} $master -> cell]} continue
  replace_cell [get_cells [string map {\\ {}} [$inst getName]]] [lindex [get_lib_cells */${cell}_ASAP7_75t_SL] 0]
  puts "ECO: $name at [string trim [lindex $line 2]] ps, driver [$inst getName] $master to SLVT"
  incr faster
}
if {$faster} { report_misses "after the slew swaps" }

set swapped 0
dict for {name outline} [outlines] {
  if {![dict exists $before $name] || [dict get $before $name] ne $outline} {
    error "ECO: $name changed its outline, place or pins"
  }
  if {[dict get $masters $name] ne [[[$block findInst $name] getMaster] getName]} { incr swapped }
}
if {[dict size $before] != [llength [$block getInsts]]} { error "ECO: cells were added or removed" }
puts "ECO: $swapped cells swapped"

# The swaps go onto a fresh copy of the routed database. Written from this session, the
# sixth partition build lost wires on the nets of the cells that repair_timing had
# swapped (two and five nets open in sign-off), while the cells swapped by replace_cell
# above kept theirs.
set swaps $out/10_eco_swaps.txt
set channel [open $swaps w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $masters [$inst getName]] ne $master} { puts $channel [list [$inst getName] $master] }
}
close $channel
exec env DATABASE=$out/9_route.odb SWAPS=$swaps OUTPUT=$out/10_eco.odb \
  openroad -no_init -exit flow/eco_apply.tcl >@ stdout 2>@ stderr
