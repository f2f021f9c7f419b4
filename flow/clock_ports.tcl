source /opt/signoff/sdc.tcl

# Clock tree adjustments after clock_tree_synthesis: clock drivers sized to the clock-pin
# slew limit, and the top's divided control clock balanced against its source

# Leaf drivers of the tree (clock nets that reach registers and macros alone) whose loads
# see more than the given slew (ps) at the session's corner get the next larger buffer of
# their flavour, up to BUFx16f. Upper levels are left alone: a larger buffer there loads
# its parent, and at a trial a BUFx24 on each such level gave its parent 170 ps.
proc upsize_clock_drivers {limit {rounds 3}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set sizes {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
  for {set round 1} {$round <= $rounds} {incr round} {
    set changed 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set worst 0.0
      set leaf 1
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        if {[regexp {^(BUF|ICG|HB)} [[[$term getInst] getMaster] getName]]} { set leaf 0; break }
        set pin [get_pins -quiet [[$term getInst] getName]/[[$term getMTerm] getName]]
        if {$pin eq ""} continue
        set slew [get_property $pin slew_max]
        if {$slew > $worst} { set worst $slew }
      }
      if {!$leaf || $worst <= $limit} continue
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUFx\d+f?)_ASAP7_75t_(\w+)$} $master -> size flavour]} continue
      set at [lsearch -exact $sizes $size]
      if {$at < 0 || $at == [llength $sizes] - 1} {
        puts [format "%s: %.1f ps at its loads, %s is as large as allowed" [$net getName] $worst $master]
        continue
      }
      set bigger [lindex $sizes [expr {$at + 1}]]_ASAP7_75t_$flavour
      replace_cell [get_cells [$inst getName]] [get_lib_cells */$bigger]
      puts [format "%s: %.1f ps at its loads, %s now %s" [$net getName] $worst [$inst getName] $bigger]
      incr changed
    }
    if {!$changed} break
    estimate_parasitics -placement
  }
}

# Mean clock arrival (ps) over the registers of one clock, by OpenSTA's clock of each
# register's clock pin, as sign-off's mean is taken
proc register_mean {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} { error "$clock reaches no register" }
  return [sta::time_sta_ui [lindex [dict values $means] 0]]
}

# A divided clock's registers come after the divider's own leaf, the divider's
# clock-to-output and the divided tree: at the top's first tree the control domain was
# clocked 280 ps after the core domain at FF, and every crossing between them missed hold
# by up to 225 ps. The divider's clock pin climbs the tree that clocks it, one level a
# round, to the level whose arrival brings the divided clock's register mean closest to
# the source clock's.
proc balance_divided_clock {divider clock source} {
  set block [ord::get_db_block]
  set cell [get_cells -quiet $divider]
  if {$cell eq ""} { error "divider $divider not found" }
  set inst [sta::sta_to_db_inst $cell]
  set pin [$inst findITerm CLK]
  set ancestors [list [$pin getNet]]
  set net [$pin getNet]
  while 1 {
    set up [$net getFirstOutput]
    if {$up eq "NULL" || ![string match BUF* [[[$up getInst] getMaster] getName]]} break
    set net [[[$up getInst] findITerm A] getNet]
    if {$net eq "NULL"} break
    lappend ancestors $net
  }
  set best ""
  set best_gap 0
  foreach net $ancestors {
    $pin disconnect
    $pin connect $net
    estimate_parasitics -placement
    set gap [expr {[register_mean $clock] - [register_mean $source]}]
    puts [format "%s clocked from %s: %s registers %.1f ps after %s's" $divider [$net getName] $clock $gap $source]
    if {$best eq "" || abs($gap) < abs($best_gap)} {
      set best $net
      set best_gap $gap
    }
    if {$gap < 0} break
  }
  $pin disconnect
  $pin connect $best
  estimate_parasitics -placement
  puts [format "%s stays on %s: %s %.1f ps after %s" $divider [$best getName] $clock $best_gap $source]
}
