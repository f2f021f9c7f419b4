# ECO on the routed database, new cells: a delay cell ahead of each endpoint that still
# misses the hold margin, and a repeater on each data net still over the slew aim whose
# driver is already on SLVT. The threshold swaps of the earlier ECO stages keep every wire,
# but they can give a path no more delay than its slowest threshold has, nor cut a long
# wire. The new cells are legalised with every other cell held, and the nets that they
# touch lose their wires, for flow/eco_reroute.tcl to route again.
# Run as: DESIGN=... OUT=folder [VIEWS=...] openroad -no_init -exit flow/eco_buffer.tcl
# Reads OUT/10_eco.odb, writes OUT/10_buffer_placed.odb and the touched nets' names in
# OUT/10_buffer_nets.txt.

source flow/common.tcl
set out $::env(OUT)
set input $out/10_eco.odb
set hold_margin 4.0
set slew_aim 75.0

# Extracted parasitics of the input, from a session of their own (see flow/eco.tcl)
set spef_dir $out/buffer_extracted
exec env DATABASE=$input OUT=$spef_dir openroad -no_init -exit checks/extract.tcl >@ stdout 2>@ stderr

# Hold at each corner and mode in a session of its own, as sign-off times them
set hold_dir $out/buffer_hold
file mkdir $hold_dir
close [open $hold_dir/swaps.txt w]
set jobs {}
foreach role {slow fast} {
  foreach mode {func shift} {
    lappend jobs "env DATABASE=$input SWAPS=$hold_dir/swaps.txt SPEF=$spef_dir/extracted.spef\
      ROLE=$role MODE=$mode MARGIN=$hold_margin REPORT=$hold_dir/${role}_$mode.txt OUT=$out\
      openroad -no_init -exit flow/eco_hold.tcl > $hold_dir/${role}_$mode.log 2>&1"
  }
}
exec sh -c "[join $jobs { & }] & wait"
set hold_ends {}
foreach role {slow fast} {
  foreach mode {func shift} {
    set report $hold_dir/${role}_$mode.txt
    if {![file exists $report]} { error "ECO: no hold report at $role in $mode, see $hold_dir/${role}_$mode.log" }
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
      if {$line eq ""} continue
      lassign $line slack path
      set endpoint [lindex [split [string map {" to " "\x01"} $path] "\x01"] end]
      puts [format "ECO: hold %.1f ps at %s in %s at %s" $slack $endpoint $mode $role]
      if {![dict exists $hold_ends $endpoint] || $slack < [dict get $hold_ends $endpoint]} {
        dict set hold_ends $endpoint $slack
      }
    }
    close $channel
  }
}

proc estimate_stage_parasitics {kind} {
  global spef_dir
  foreach role {slow fast} { read_spef -corner $role $spef_dir/extracted.spef }
}
load_stage $input {slow fast} extracted
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
report_slack "buffer ECO input"

proc term_xy {term} {
  lassign [$term getAvgXY] ok x y
  return [list $x $y]
}

proc sta_pin {term} {
  return [get_pins -quiet [string map {\\ {}} [[$term getInst] getName]]/[[$term getMTerm] getName]]
}

# A new cell's place: the given point, or the nearest point toward `toward` that lies in
# the core and 1 um clear of every block (the partitions and memories at the top)
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend blocks [$inst getBBox] }
}
set core [$block getCoreArea]
proc clear_point {x y toward} {
  global blocks core dbu
  lassign $toward tx ty
  set halo $dbu
  for {set step 0} {$step <= 20} {incr step} {
    set px [expr {int($x + ($tx - $x) * $step / 20.0)}]
    set py [expr {int($y + ($ty - $y) * $step / 20.0)}]
    set free [expr {$px > [$core xMin] + $halo && $px < [$core xMax] - $halo &&
                    $py > [$core yMin] + $halo && $py < [$core yMax] - $halo}]
    foreach box $blocks {
      if {$px > [$box xMin] - $halo && $px < [$box xMax] + $halo && $py > [$box yMin] - $halo && $py < [$box yMax] + $halo} {
        set free 0
        break
      }
    }
    if {$free} { return [list $px $py] }
  }
  error "ECO: no free place between ($x, $y) and $toward"
}

proc microns {point} {
  global dbu
  return [lmap v $point { expr {$v / double($dbu)} }]
}

# The cell that insert_buffer put ahead of a load pin (it may extend the name it is given)
proc cell_ahead {term} {
  return [[[$term getNet] getFirstOutput] getInst]
}

set new_cells {}
set touched {}
proc note_cell {inst} {
  global new_cells touched
  lappend new_cells [$inst getName]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
  }
}

# Hold
# Each endpoint under the margin at any corner or mode gets a delay cell beside its pin,
# fed from its net. The cell grows from HB1xp67 until the hold slack that this session
# reads at the pin has risen by the miss plus the margin, while the pin's setup slack at
# SS stays above the guard. The slack read here mixes the corners' clock latencies (see
# flow/eco_hold.tcl), so only its rise is used; the miss is the one-corner session's.
set delay_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set setup_guard 20.0
set held 0
set count 0
dict for {endpoint slack} $hold_ends {
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} { error "ECO: no pin $endpoint" }
  set term [sta::sta_to_db_pin $pin]
  set need [expr {$hold_margin - $slack}]
  set hold_before [get_property $pin slack_min]
  set setup_before [get_property $pin slack_max]
  if {$setup_before < $setup_guard + 5.0} {
    puts [format "ECO: hold %.1f ps at %s left, setup slack %.1f ps" $slack $endpoint $setup_before]
    continue
  }
  incr count
  set name eco_hold_$count
  while {[$block findInst $name] ne "NULL"} { append name _1 }
  set place [clear_point {*}[term_xy $term] [term_xy $term]]
  insert_buffer -buffer_cell [lindex [get_lib_cells */[lindex $delay_cells 0]_ASAP7_75t_R] 0] -load_pins $pin \
    -location [microns $place] -buffer_name $name -net_name ${name}_net
  set inst [cell_ahead $term]
  set name [$inst getName]
  set chosen ""
  foreach cell $delay_cells {
    replace_cell [get_cells [string map {\\ {}} $name]] [lindex [get_lib_cells */${cell}_ASAP7_75t_R] 0]
    set rise [expr {[get_property $pin slack_min] - $hold_before}]
    set setup [get_property $pin slack_max]
    if {$setup < $setup_guard} break
    set chosen [list $cell $rise $setup]
    if {$rise >= $need} break
  }
  if {$chosen eq ""} {
    # Not even the smallest delay cell keeps the setup guard: the pin goes back to its net
    set feed [[$inst findITerm A] getNet]
    set below [[$inst findITerm Y] getNet]
    $term disconnect
    $term connect $feed
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $below
    puts [format "ECO: hold %.1f ps at %s left, a delay cell leaves less than %.1f ps of setup slack" $slack $endpoint $setup_guard]
    continue
  }
  lassign $chosen cell rise setup
  replace_cell [get_cells [string map {\\ {}} $name]] [lindex [get_lib_cells */${cell}_ASAP7_75t_R] 0]
  note_cell $inst
  incr held
  puts [format "ECO: hold %.1f ps at %s: %s %s at (%.2f, %.2f), hold slack up %.1f ps for %.1f ps wanted, setup slack %.1f ps (%.1f before)" \
    $slack $endpoint $name $cell {*}[microns $place] $rise $need $setup $setup_before]
}
puts "ECO: $held delay cells for hold"

# Slew
# The pins over the aim at SS on data nets. A driver that is not on SLVT goes there first;
# a net still over the aim then, or whose driver already was, gets a repeater on the way
# from the driver to the centre of the loads in the far half of the net, which then
# drives those loads. The aim of 75 ps leaves room under the 80 ps limit for sign-off's own
# extraction, which reads such pins up to 5 ps above the flow's.
proc slew_misses {aim} {
  global grade out
  set_max_transition $aim [current_design]
  set report $out/buffer_slew_[pid].txt
  report_check_types -max_slew -violators > $report
  set_max_transition $grade(max_transition) [current_design]
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel
  file delete $report
  set nets {}
  foreach line $lines {
    if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> name limit slew]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    dict lappend nets [$net getName] [list $name $slew]
  }
  return $nets
}

set slvt 0
set repeaters 0
set misses [slew_misses $slew_aim]
puts "ECO: [dict size $misses] data nets over $slew_aim ps at SS"
dict for {net_name pins} $misses {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    puts "ECO: $net_name over the aim ($pins) has no cell driver, left"
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
    puts "ECO: $net_name over the aim ($pins), driver [$inst getName] $master held, left"
    continue
  }
  if {[regexp {^(\w+)_ASAP7_75t_(L|R)$} $master -> cell]} {
    replace_cell [get_cells [string map {\\ {}} [$inst getName]]] [lindex [get_lib_cells */${cell}_ASAP7_75t_SL] 0]
    set worst [tcl::mathfunc::max {*}[lmap pin $pins { get_property [get_pins [lindex $pin 0]] slew_max }]]
    puts [format "ECO: %s over the aim (%s), driver %s %s to SLVT, then %.1f ps" $net_name $pins [$inst getName] $master $worst]
    incr slvt
    if {$worst <= $slew_aim} continue
  }
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { lappend loads $term }
  }
  set origin [term_xy $driver]
  set reach 0
  foreach term $loads {
    lassign [term_xy $term] x y
    set d [expr {abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])}]
    set reach [expr {max($reach, $d)}]
  }
  set far {}
  set sx 0
  set sy 0
  foreach term $loads {
    lassign [term_xy $term] x y
    if {abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1]) < $reach / 2} continue
    lappend far $term
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set cx [expr {$sx / [llength $far]}]
  set cy [expr {$sy / [llength $far]}]
  # A short net of one or two loads is slow for its driver's weakness (a delay cell, say):
  # the repeater goes a tenth of the way from the driver and drives the wire. A short net
  # of many loads is slow for their load: the repeater sits among its far loads. A long
  # net is cut halfway to its far loads.
  set cell [expr {[regexp {^BUFx(16f|24)} $master] ? "BUFx12f" : [regexp {^BUFx1[02]} $master] ? "BUFx10" : "BUFx8"}]
  if {$reach >= 40 * $dbu} {
    set share 0.5
  } elseif {[llength $loads] > 2} {
    set share 1.0
  } else {
    set share 0.1
    set cell BUFx4f
  }
  set mid [list [expr {int([lindex $origin 0] + ($cx - [lindex $origin 0]) * $share)}] \
    [expr {int([lindex $origin 1] + ($cy - [lindex $origin 1]) * $share)}]]
  set place [clear_point {*}$mid $origin]
  set setup_before [tcl::mathfunc::min {*}[lmap term $far { get_property [sta_pin $term] slack_max }]]
  incr count
  set name eco_slew_$count
  while {[$block findInst $name] ne "NULL"} { append name _1 }
  insert_buffer -buffer_cell [lindex [get_lib_cells */${cell}_ASAP7_75t_SL] 0] \
    -load_pins [lmap term $far { sta_pin $term }] -location [microns $place] -buffer_name $name -net_name ${name}_net
  set repeater [cell_ahead [lindex $far 0]]
  set name [$repeater getName]
  note_cell $repeater
  incr repeaters
  puts [format "ECO: %s over the aim (%s), driver %s %s, %.1f um: repeater %s %s at (%.2f, %.2f) for %d of its %d loads, their setup slack %.1f ps before" \
    $net_name $pins [$inst getName] $master [expr {$reach / double($dbu)}] $name $cell {*}[microns $place] \
    [llength $far] [llength $loads] $setup_before]
}
puts "ECO: $slvt drivers to SLVT, $repeaters repeaters for slew"

# New cells to legal sites, every other cell held where it is
set changed {}
foreach name $new_cells { dict set changed $name 1 }
set held_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    lappend held_cells $inst
    $inst setPlacementStatus LOCKED
  }
}
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getLocation] }
detailed_placement
foreach inst $held_cells { $inst setPlacementStatus PLACED }
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne [$inst getLocation]} {
    if {![dict exists $changed [$inst getName]]} { error "ECO: legalisation moved [$inst getName]" }
  }
}
foreach name $new_cells {
  set inst [$block findInst $name]
  puts [format "ECO: %s %s at (%.2f, %.2f)" $name [[$inst getMaster] getName] {*}[microns [$inst getLocation]]]
}
global_connect
check_placement -verbose

# A forecast of the new cells' nets on placement parasitics, for the log: the slew at the
# loads of each net that a new cell drives or is fed from
estimate_parasitics -placement
foreach name $new_cells {
  set inst [$block findInst $name]
  set report {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set worst 0.0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set worst [expr {max($worst, [get_property [sta_pin $load] slew_max])}]
    }
    lappend report [format "%s %s %.1f ps" [[$term getMTerm] getName] [$net getName] $worst]
  }
  puts "ECO: $name on placement parasitics, worst slew at the loads of: [join $report {; }]"
}
report_slack "after the new cells, on placement parasitics"

set channel [open $out/10_buffer_nets.txt w]
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts $channel $name
}
close $channel
puts "ECO: [dict size $touched] nets lose their wires"
write_db $out/10_buffer_placed.odb
