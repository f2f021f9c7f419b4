# Top repairs after global route, on the router's parasitics. Make runs hold in shift mode
# at both corners (PASS=shift), hold at the fast corner alone (PASS=cross), electrical
# repair at SS (PASS=electrical) and the fast corner's hold once more. The global-route
# stage leaves the crossings between the core and control domains out of its two-corner
# hold repair, and on the sixth top they came out of it at -24.3 ps at FF (llr_table to
# u_dist/row). The fast corner's session repairs every functional path, with the
# crossings, as flow/hold_cross.tcl does after the tree.

source flow/common.tcl
set out $::env(OUT)
set pass $::env(PASS)

switch $pass {
  electrical {
    load_stage $out/8_groute.odb slow global_routing
  }
  shift {
    load_stage $out/8_groute.odb {slow fast} global_routing 0 shift
  }
  cross {
    load_stage $out/8_groute.odb fast global_routing

    # Slow-corner ratio on late data, so that no hold buffer lands on a path that setup at
    # SS needs (see flow/hold_cross.tcl)
    set_timing_derate -late -data -cell_delay 1.8
    set_timing_derate -late -data -net_delay 1.8
  }
}

# Routing layers as the global-route stage set them
lassign $grade(signal_layers,[level]) bottom top
lassign $grade(clock_layers,[level]) clock_bottom clock_top
set_routing_layers -signal $bottom-$top -clock $clock_bottom-$clock_top
set_global_routing_layer_adjustment $bottom-$top 0.25

set before [llength [[ord::get_db_block] getInsts]]
report_slack "$pass before repair"
global_route -start_incremental

# Hold buffers drive the rest of their net, and the weak delay cells then break the slew
# limit on channel wires: on the sixth top 94 pins were over it at SS here, most of them
# hold buffers at 115 to 130 ps. The shift-mode session does not repair the functional
# ports' nets, so electrical repair has a pass of its own after both hold passes, and the
# fast corner's hold is repaired again behind it, since its resizing took 13.1 ps of hold
# at FF from the crossings.
if {$pass eq "electrical"} {
  hold_feeds 0
  repair_design -slew_margin 25 -cap_margin 5
  hold_feeds 1

  # Clock trunk at SS
  # The tree and global-route stages size leaf nets and gate outputs only. On the sixth top
  # clknet_1_1__leaf_clk_regs, a BUFx16f driving eleven leaf buffers over 60 by 70 um, read
  # 95 ps at their inputs against 50 ps on clock pins. A trunk driver grows to a BUFx16f,
  # and one already that size has its loads split in two.
  # Three rounds, each on the new cells' global routes: on the ninth top one round took
  # clknet_1_0_0_clktrunk_logic_net_8_regs from a BUFx12f to a BUFx16f and stopped there,
  # with 13 leaf buffers over 60 by 95 um at up to 157.7 ps at SS in the stage's report.
  source flow/clock_ports.tcl
  for {set round 1} {$round <= 3} {incr round} {
    if {$round > 1} { global_route -start_incremental }
    set changed 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set master [[[$driver getInst] getMaster] getName]
      if {![regexp {^BUFx\d+f?_ASAP7_75t_(\w+)$} $master -> flavour]} continue
      set worst 0.0
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set pin [get_pins -quiet [[$term getInst] getName]/[[$term getMTerm] getName]]
        if {$pin ne ""} { set worst [expr {max($worst, [get_property $pin slew_max])}] }
      }
      if {$worst <= 45} continue
      puts [format "round %d, %s: %.1f ps at its loads, %s" $round [$net getName] $worst $master]
      if {[string match BUFx16f* $master]} {
        split_clock_net $net
      } else {
        replace_cell [get_cells [[$driver getInst] getName]] [lindex [get_lib_cells */BUFx16f_ASAP7_75t_$flavour] 0]
      }
      incr changed
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    if {!$changed} break
  }
  global_route -start_incremental
} else {
  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin 10 -max_buffer_percent [expr {$pass eq "cross" ? 2 : 5}]
  bar_cells
}
detailed_placement
global_route -end_incremental

# The placement estimate clears the parasitics that the resizer left invalid (EST-0104)
estimate_parasitics -placement
estimate_parasitics -global_routing
report_slack "$pass after repair"
puts [format "%s after repair: %d slew pins, %d capacitance pins" $pass \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
puts "$pass repair added [expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells"

check_placement -verbose
global_connect
write_guides $out/8_groute.guide
write_db $out/8_groute.odb
