# Route of the buffer ECO (flow/eco_buffer.tcl): the nets that it touched, and at the top
# the long trunk nets that lie off the clock layers, then detailed route and antennas.
# Run as: DESIGN=... OUT=folder [VIEWS=...] openroad -no_init -exit flow/eco_reroute.tcl
# Reads OUT/10_buffer_placed.odb and OUT/10_buffer_nets.txt, writes OUT/10_buffer.odb.
#
# No constraints are read: routing needs none, and the libraries alone tell the global
# router which clock nets feed only buffers and gates (its non-leaf clock nets).

source flow/common.tcl
set out $::env(OUT)
read_db $out/10_buffer_placed.odb
read_libraries slow
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $grade(signal_layers,[level]) bottom top
lassign $grade(clock_layers,[level]) clock_bottom clock_top

set touched {}
set channel [open $out/10_buffer_nets.txt]
foreach name [split [read $channel] "\n"] {
  if {$name ne ""} { lappend touched $name }
}
close $channel

proc guide_lengths {net} {
  set lengths {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr lengths [[$guide getLayer] getName] [expr {[$box dx] + [$box dy]}]
  }
  global dbu
  return [lmap {layer length} $lengths { format "%s %.1f" $layer [expr {$length / double($dbu)}] }]
}

# The touched nets on the level's layers; every other net keeps its wires and guides
set_routing_layers -signal $bottom-$top -clock $clock_bottom-$clock_top
set_global_routing_layer_adjustment $bottom-$top 0.25
global_route -verbose
set saved {}
foreach name $touched {
  set net [$block findNet $name]
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm]]
  }
  dict set saved $name $guides
  puts "buffer ECO: $name guides [guide_lengths $net]"
}

# Trunk nets back on the clock layers (top)
# With the signal layers open to it, the global router gives some long trunk nets M4 and
# M5 guides although their loads are clock buffers alone; with its signal layers set to
# the clock layers too, the same nets get M6 and M7, with stacks down to their pins only
# (a trial on the seventeenth top's ECO database). So each trunk net (its loads are clock
# buffers and gates alone) whose pins span 20 um or more and which has 4 um or more of
# wire off the clock layers loses its wires and is routed on the clock layers alone;
# shorter trunk nets stay on the signal layers (see flow/groute.tcl).
set trunk_nets {}
if {[level] eq "top"} {
  set listing $out/10_buffer_trunk.txt
  exec openroad -python -exit flow/top/trunk_layers.py $out/10_buffer_placed.odb $listing $clock_bottom $clock_top \
    >@ stdout 2>@ stderr
  set off_layers {}
  set channel [open $listing]
  foreach line [split [read $channel] "\n"] {
    if {$line eq ""} continue
    lassign [split $line " "] name off total
    dict set off_layers $name $off
  }
  close $channel
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] || [$net getWire] eq "NULL"} continue
    set loads {}
    set trunk 1
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      lappend loads $term
      set master [[$term getInst] getMaster]
      if {[$master isBlock] || ![regexp {^(BUF|INV|ICG)} [$master getName]]} { set trunk 0; break }
    }
    if {!$trunk || ![llength $loads]} continue
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
      lassign [$term getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set off [expr {[dict exists $off_layers [$net getName]] ? [dict get $off_layers [$net getName]] : 0.0}]
    if {$span < 20 * $dbu || $off < 4.0} continue
    odb::dbWire_destroy [$net getWire]
    lappend trunk_nets [$net getName]
    puts [format "buffer ECO: trunk net %s (%d loads, pins over %.1f um, %.1f um off %s and %s)" [$net getName] \
      [llength $loads] [expr {$span / double($dbu)}] $off $clock_bottom $clock_top]
  }
  puts "buffer ECO: [llength $trunk_nets] trunk nets to route on $clock_bottom and $clock_top alone"
}
if {[llength $trunk_nets]} {
  # Every net without wires is routed here, the touched ones too, whose guides from the
  # route above are then put back
  set_routing_layers -signal $clock_bottom-$clock_top -clock $clock_bottom-$clock_top
  set_global_routing_layer_adjustment $clock_bottom-$clock_top 0.25
  global_route -verbose
  dict for {name guides} $saved {
    set net [$block findNet $name]
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested to_term
      set new [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $new setIsConnectedToTerm $to_term
    }
  }
  foreach name $trunk_nets {
    puts "buffer ECO: trunk net $name guides [guide_lengths [$block findNet $name]]"
  }
  # The detailed router takes its layers from the same setting: left at the clock layers,
  # it finds no path to pins below them (DRT-0255)
  set_routing_layers -signal $bottom-$top -clock $clock_bottom-$clock_top
}

# Detailed route from the guides, every signal wire removed, as the clock ECO's route at
# the top does (flow/top/clock_eco.tcl). With the other wires kept, the router can stop on
# a pin without an access point on a net that the ECO did not touch (DRT-1231), and a
# route from the guides in the same session after such a stop did not converge.
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  odb::dbWire_destroy $wire
  incr count
}
puts "buffer ECO: $count nets lose their wires"
file mkdir $out/reports
file delete {*}[glob -nocomplain $out/reports/10_buffer_drc.rpt*]
set route_args [list -verbose 1 -output_drc $out/reports/10_buffer_drc.rpt -drc_report_iter_step 10]
detailed_route {*}$route_args
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin 20
  detailed_route {*}$route_args
}
check_antennas -report_file $out/reports/10_buffer_antennas.txt
set channel [open $out/reports/10_buffer_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
if {$violations} { error "buffer ECO: $violations routing violations left, see $out/reports/10_buffer_drc.rpt" }
write_db $out/10_buffer.odb
