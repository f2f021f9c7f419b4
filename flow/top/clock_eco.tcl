# Clock-tree ECO on the routed top: registers off branch nets, clock nets within the slew
# aim, and trunk nets back on the clock layers

source flow/common.tcl
set out $::env(OUT)
set input $out/10_eco.odb

# Extracted parasitics of the input, from a session of their own (see flow/eco.tcl)
set spef_dir $out/clock_eco_extracted
exec env DATABASE=$input OUT=$spef_dir openroad -no_init -exit checks/extract.tcl >@ stdout 2>@ stderr
proc estimate_stage_parasitics {kind} {
  global spef_dir
  if {$kind eq "extracted"} { read_spef $spef_dir/extracted.spef }
}
load_stage $input slow extracted 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
report_slack "clock ECO input"

proc input_loads {net} {
  lmap term [$net getITerms] { if {![$term isInputSignal]} continue; set term }
}

# A buffer of the tree drives clock pins; a dummy load (clkload*) drives nothing
proc tree_buffer {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
  set below [[$inst findITerm Y] getNet]
  return [expr {$below ne "NULL" && [llength [input_loads $below]] > 0}]
}

proc register_clock {term} {
  set master [[$term getInst] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} { return 0 }
  return [expr {[[$term getMTerm] getSigType] eq "CLOCK"}]
}

proc reaches_registers {net} {
  foreach term [input_loads $net] {
    if {[register_clock $term]} { return 1 }
  }
  return 0
}

proc pin_slew {term} {
  set pin [get_pins -quiet [[$term getInst] getName]/[[$term getMTerm] getName]]
  if {$pin eq ""} { return 0.0 }
  return [get_property $pin slew_max]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc term_xy {term} {
  lassign [$term getAvgXY] ok x y
  return [list $x $y]
}

set touched {}

# Registers on branch nets
# The tree builder can hang a register on a net that also drives leaf buffers. That register
# sees the branch's slew and comes one level early. On the sixteenth top the port register
# u_soft_slice/skid_valid_reg hung on a 185.7 um branch net and read 57.5 ps of clock slew
# at TT. Each such register moves to the sibling leaf net with the nearest register pin. The
# flow's own trunk nets are left alone, since the clock divider taps its trunk on purpose.
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match clktrunk_* [$net getName]]} continue
  set leaves {}
  set registers {}
  foreach term [input_loads $net] {
    set inst [$term getInst]
    if {[tree_buffer $inst]} {
      set below [[$inst findITerm Y] getNet]
      if {[reaches_registers $below]} { lappend leaves $below }
    } elseif {[register_clock $term]} {
      lappend registers $term
    }
  }
  if {![llength $registers] || ![llength $leaves]} continue
  foreach term $registers {
    set here [term_xy $term]
    set best ""
    foreach leaf $leaves {
      foreach sink [input_loads $leaf] {
        if {![register_clock $sink]} continue
        set d [distance $here [term_xy $sink]]
        if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $leaf] }
      }
    }
    lassign $best d leaf
    $term disconnect
    $term connect $leaf
    dict set touched [$net getName] 1
    dict set touched [$leaf getName] 1
    puts [format "clock ECO: %s/%s from branch %s to leaf %s (%.1f um to its nearest register)" \
      [[$term getInst] getName] [[$term getMTerm] getName] [$net getName] [$leaf getName] [expr {$d / double($dbu)}]]
    incr moved
  }
}
puts "clock ECO: $moved registers moved from branch nets to leaf nets"

# Clock nets over the slew aim
# The aim of 45 ps at SS on the extracted wires leaves room under the 50 ps limit for the
# new routes. A clock gate goes to SLVT, which keeps its outline. A leaf buffer is sized up.
# A branch buffer that is already a BUFx16f gets a twin of its own master fed from the same
# net, which takes the half of the loads away from it, so the branch keeps its depth. On the
# sixteenth top such a branch (clkbuf_2_1_0_clktrunk_logic_net_10_regs_split_1, 185.7 um
# of wire to eight loads) gave its leaf buffer clkbuf_leaf_24 63.2 ps at SS, that leaf's
# registers came 20 ps after their neighbours, and the port register soft_valid_reg was
# clocked 66.6 ps after the mean, over the 55.55 ps port-skew limit.
set slew_aim 45.0
set buffer_sizes {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
set gate_reach [expr {40 * $dbu}]
set moved_roots {}
set swapped {}
set twins 0
set sized 0
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set loads [input_loads $net]
  if {![llength $loads]} continue
  set worst 0.0
  foreach term $loads { set worst [expr {max($worst, [pin_slew $term])}] }
  if {$worst <= $slew_aim} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(ICGx\d+)_ASAP7_75t_(\w+)$} $master -> cell flavour]} {
    if {$flavour in {L R}} {
      $inst swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
      lappend swapped [$inst getName]
      puts [format "clock ECO: %s %.1f ps at its loads, gate %s %s to SLVT" [$net getName] $worst [$inst getName] $master]
    }

    # Root buffer halfway to its gate
    # The tree builder puts a gate's root buffer at the centre of its subtree, and the gate
    # stays by its enable logic. On the sixteenth top the fitter's gate _28984_ drove 104 um
    # to clkbuf_0__15548_, which read 50.8 ps at SS on SLVT. A root buffer still over the aim
    # after the swap moves halfway to its gate, so that the gate and the buffer each drive
    # half the wire. Moved next to the gate instead, the BUFx16f root of u_rank/list_clk
    # would have driven 118 um to four loads at 67 to 78 ps on placement parasitics.
    foreach term $loads {
      set root [$term getInst]
      if {![tree_buffer $root] || [pin_slew $term] <= $slew_aim} continue
      set reach [distance [term_xy $driver] [term_xy $term]]
      if {$reach < $gate_reach} continue
      lassign [$inst getLocation] gate_x gate_y
      lassign [$root getLocation] root_x root_y
      $root setLocation [expr {($gate_x + $root_x) / 2}] [expr {($gate_y + $root_y) / 2}]
      $root setPlacementStatus PLACED
      dict set changed [$root getName] 1
      lappend moved_roots $root
      foreach root_term [$root getITerms] {
        if {[$root_term getNet] ne "NULL"} { dict set touched [[$root_term getNet] getName] 1 }
      }
      puts [format "clock ECO: root buffer %s %s at %.1f ps, %.1f um from gate %s, moved halfway to it" \
        [$root getName] [[$root getMaster] getName] [pin_slew $term] [expr {$reach / double($dbu)}] [$inst getName]]
    }
    continue
  }
  if {![regexp {^(BUFx\d+f?)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
    puts [format "clock ECO: %s %.1f ps at its loads, driver %s %s left alone" [$net getName] $worst [$inst getName] $master]
    continue
  }
  set at [lsearch -exact $buffer_sizes $size]
  if {[reaches_registers $net] && $at >= 0 && $at < [llength $buffer_sizes] - 1} {
    set bigger [lindex $buffer_sizes [expr {$at + 1}]]_ASAP7_75t_$flavour
    $inst swapMaster [[ord::get_db] findMaster $bigger]
    dict set changed [$inst getName] 1
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL"} { dict set touched [[$term getNet] getName] 1 }
    }
    puts [format "clock ECO: %s %.1f ps at its loads, %s now %s" [$net getName] $worst [$inst getName] $bigger]
    incr sized
    continue
  }
  if {[llength $loads] < 2} {
    puts [format "clock ECO: %s %.1f ps at its one load, not split" [$net getName] $worst]
    continue
  }

  # Twin: loads cut across the longer side of their box, the half away from the driver moves
  set points [lmap term $loads { list $term {*}[term_xy $term] }]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  set near [lrange $points 0 [expr {$half - 1}]]
  set far [lrange $points $half end]
  set origin [term_xy $driver]
  set centre_near [list [expr {[tcl::mathop::+ {*}[lmap p $near { lindex $p 1 }]] / [llength $near]}] \
    [expr {[tcl::mathop::+ {*}[lmap p $near { lindex $p 2 }]] / [llength $near]}]]
  set centre_far [list [expr {[tcl::mathop::+ {*}[lmap p $far { lindex $p 1 }]] / [llength $far]}] \
    [expr {[tcl::mathop::+ {*}[lmap p $far { lindex $p 2 }]] / [llength $far]}]]
  if {[distance $origin $centre_far] < [distance $origin $centre_near]} {
    lassign [list $far $near $centre_near] near far centre_far
  }
  set name [$inst getName]_twin
  while {[$block findInst $name] ne "NULL"} { append name _1 }
  set twin [odb::dbInst_create $block [$inst getMaster] $name]
  set twin_net [odb::dbNet_create $block ${name}_net]
  $twin_net setSigType CLOCK
  set feed [[$inst findITerm A] getNet]
  [$twin findITerm A] connect $feed
  [$twin findITerm Y] connect $twin_net
  foreach point $far {
    set term [lindex $point 0]
    $term disconnect
    $term connect $twin_net
  }
  lassign $centre_far cx cy
  $twin setLocation [expr {int($cx)}] [expr {int($cy)}]
  $twin setPlacementStatus PLACED
  dict set changed $name 1
  dict set touched [$net getName] 1
  dict set touched [$feed getName] 1
  dict set touched [$twin_net getName] 1
  puts [format "clock ECO: %s %.1f ps at its loads, %d of its %d loads onto twin %s at (%.1f, %.1f)" \
    [$net getName] $worst [llength $far] [llength $loads] $name [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
  incr twins
}
puts "clock ECO: [llength $swapped] clock gates to SLVT, [llength $moved_roots] root buffers halfway to their gates, $sized buffers sized up, $twins twin buffers"

# New and resized cells to legal sites, every other cell held where it is
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    lappend held $inst
    $inst setPlacementStatus LOCKED
  }
}
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getLocation] }
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne [$inst getLocation]} {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
  }
}
global_connect

# Trunk nets back on the clock layers
# The flow's incremental global routes give a clock net that they route again the signal
# layers: the sixteenth top's trunk was 86.5% on M6 and M7 (checks/clock_trunk.py), with
# clktrunk_logic_net_9 (45.8 um) and clknet_2_1__leaf_u_rank/list_clk (98.0 um) wholly on
# M2 to M5. A net without wires that a full global route takes gets the clock layers. So
# each trunk net (its loads are clock buffers and gates alone) with at least off_limit of
# wire off the clock layers, whose pins span 20 um or more, loses its wires here. Shorter
# ones route as signals (see flow/groute.tcl).
lassign $grade(signal_layers,[level]) bottom top
lassign $grade(clock_layers,[level]) clock_bottom clock_top
set listing $out/clock_eco_trunk.txt
exec openroad -python -exit flow/top/trunk_layers.py $input $listing $clock_bottom $clock_top >@ stdout 2>@ stderr
set off_layers {}
set channel [open $listing]
foreach line [split [read $channel] "\n"] {
  if {$line eq ""} continue
  lassign [split $line " "] name off total
  dict set off_layers $name $off
}
close $channel
set off_limit 4.0
set span_limit [expr {20 * $dbu}]
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
  set loads [input_loads $net]
  if {![llength $loads]} continue
  set trunk 1
  foreach term $loads {
    set master [[$term getInst] getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|INV|ICG)} [$master getName]]} { set trunk 0; break }
  }
  if {!$trunk} continue
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    lassign [term_xy $term] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span < $span_limit} continue
  set off [expr {[dict exists $off_layers [$net getName]] ? [dict get $off_layers [$net getName]] : 0.0}]
  if {$off < $off_limit && ![dict exists $touched [$net getName]]} continue
  dict set touched [$net getName] 1
  puts [format "clock ECO: trunk net %s (%d loads, pins over %.1f um, %.1f um off %s and %s)" [$net getName] \
    [llength $loads] [expr {$span / double($dbu)}] $off $clock_bottom $clock_top]
  incr rerouted
}
puts "clock ECO: $rerouted trunk nets to route again on $clock_bottom and $clock_top"

# Route again
set count 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr count
}
puts "clock ECO: $count nets lose their wires"
set_routing_layers -signal $bottom-$top -clock $clock_bottom-$clock_top
set_global_routing_layer_adjustment $bottom-$top 0.25
global_route -verbose

# Every other wire goes too, and the detailed route starts from the guides. Routed with
# the other wires kept, the sixteenth top's ECO stopped in the router's second iteration
# on DRT-1231 (llr_data[215]_reg/SI has no access point), a net that the ECO had not
# touched, 33 um from the nearest new cell.
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  odb::dbWire_destroy $wire
  incr count
}
puts "clock ECO: $count more nets lose their wires"
set route_args [list -verbose 1 -output_drc $out/reports/10_clock_drc.rpt -drc_report_iter_step 10]
detailed_route {*}$route_args
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin 20
  detailed_route {*}$route_args
}
check_antennas -report_file $out/reports/10_clock_antennas.txt
write_db $out/10_clock.odb
