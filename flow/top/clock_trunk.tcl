# Clock trunks from the clk port, laid before the tree (sourced by flow/top/place.tcl)

# The port stands at the foot of the vertical channel, 221 um below the partitions' clock
# pins and 400 um from the centre of the top's own clock pins. Left to itself, the tree
# builder put the partitions on one macro tree with the 38 clock gates of the south-east
# leg and rooted it among the gates, so on the fifth top the partitions were clocked over
# some 600 um of trunk and tree out east and back, 415 ps at SS before any delay buffer.
# It then delayed every register of the top to that arrival plus the partitions' own
# insertion of 407 ps, and the port budgets carried the derate of a 904 ps mean arrival.
# The port therefore drives two buffers at its foot, each at the head of a trunk of its own:
# one up the channel to the array's centre for the partitions, one along the south margin
# and up into the south-east leg for everything else. The tree builder then balances the
# two branches from the port, with the partitions' insertion delay in view.
# The partitions' trunk sets the arrival of the whole top, so its buffers stand 75 um apart
# rather than the tree's 50 um, which took the partitions' pins from 212 to 186 ps at SS on
# a trial of the tree stage. The other trunk turns north at the clock divider's column,
# since the divided domain's tree is some 375 ps deep at SS and the divider wants the
# earliest clock that passes it.
proc lay_trunk {source points step master prefix} {
  set block [ord::get_db_block]
  set length 0
  set legs {}
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set d [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend legs [list $length $x0 $y0 $x1 $y1 $d]
    incr length $d
  }
  set count [expr {max(1, int(ceil(double($length) / $step)))}]
  set buffer_master [[ord::get_db] findMaster $master]
  set net $source
  for {set k 0} {$k <= $count} {incr k} {
    set at [expr {$k * double($length) / $count}]
    foreach leg $legs {
      lassign $leg start x0 y0 x1 y1 d
      if {$at <= $start + $d} break
    }
    set share [expr {$d > 0 ? ($at - $start) / $d : 0}]
    set inst [odb::dbInst_create $block $buffer_master ${prefix}_$k]
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block ${prefix}_net_$k]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]
    $inst setPlacementStatus PLACED
  }
  puts [format "%s: %d %s over %.1f um" $prefix [expr {$count + 1}] $master \
    [expr {$length / double([$block getDbUnitsPerMicron])}]]
  return $net
}

proc lay_clock_trunks {clock partition divider master partition_step logic_step} {
  set block [ord::get_db_block]
  set port [$block findBTerm $clock]
  set port_net [$port getNet]
  set box [[lindex [$port getBPins] 0] getBBox]
  set foot [list [$box xCenter] [$box yMax]]

  # Loads: the partitions' clock pins and the rest
  set partition_pins {}
  set logic_pins {}
  foreach term [$port_net getITerms] {
    if {![$term isInputSignal]} continue
    if {[[[$term getInst] getMaster] getName] eq $partition} {
      lappend partition_pins $term
    } else {
      lappend logic_pins $term
    }
  }
  if {![llength $partition_pins] || ![llength $logic_pins]} { error "$clock: no $partition clock pin or no other load" }

  # Centres: the mean of the partitions' pins, the middle of the other loads' box
  set xs [lmap term $partition_pins { lindex [$term getAvgXY] 1 }]
  set ys [lmap term $partition_pins { lindex [$term getAvgXY] 2 }]
  set array_centre [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
  set xs [lmap term $logic_pins { lindex [$term getAvgXY] 1 }]
  set ys [lmap term $logic_pins { lindex [$term getAvgXY] 2 }]
  set logic_centre [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]

  # Partitions straight up the channel; the rest east along the south margin first, since
  # the other way runs over u_dec1, where there are no rows
  set dbu [$block getDbUnitsPerMicron]
  lassign $foot fx fy
  set margin [expr {([[$block getCoreArea] yMin] + [tcl::mathfunc::min {*}[lmap term $partition_pins {
    [[$term getInst] getBBox] yMin }]]) / 2}]
  set column ""
  foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $divider} { set column [lindex [$inst getLocation] 0] }
  }
  if {$column eq ""} { error "no $divider" }
  set up [lay_trunk $port_net [list $foot [list $fx [lindex $array_centre 1]] $array_centre] \
    [expr {$partition_step * $dbu}] $master clktrunk_partitions]
  set across [lay_trunk $port_net [list $foot [list $fx $margin] [list $column $margin] \
    [list $column [lindex $logic_centre 1]] $logic_centre] [expr {$logic_step * $dbu}] $master clktrunk_logic]
  foreach term $partition_pins {
    $term disconnect
    $term connect $up
  }
  foreach term $logic_pins {
    $term disconnect
    $term connect $across
  }
}

# Clock gates sized for the wire to their branch's root before the tree is built: ICGx2 up
# to 16 um from the gate to the middle of its registers, one size more for every further
# 16 um, up to ICGx5. With the trunks the builder delays no gated branch after its gate, so
# each gate drives its branch's root alone, up to 66 um away. Left at ICGx1, the builder
# balanced on their slow outputs, and the tree stage's slew sizing then took them to ICGx2
# to ICGx5, which left the u_rank list's 848 registers 48 ps before the mean and the ungated
# branch, with most port registers, 47 ps after it (68 ps at worst, over the port skew
# limit of 55.6 ps).
proc size_clock_gates {step} {
  set block [ord::get_db_block]
  set step [expr {$step * [$block getDbUnitsPerMicron]}]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^ICGx(\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      lassign [$term getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} continue
    lassign [[$inst findITerm GCLK] getAvgXY] ok gx gy
    set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set wanted [expr {min(5, 1 + int(ceil((abs($cx - $gx) + abs($cy - $gy)) / double($step))))}]
    if {$wanted <= $size} continue
    replace_cell [get_cells [string map {\\ {}} [$inst getName]]] [lindex [get_lib_cells */ICGx${wanted}_ASAP7_75t_$flavour] 0]
    incr count
  }
  puts "$count clock gates sized up for the wire to their branch"
}
