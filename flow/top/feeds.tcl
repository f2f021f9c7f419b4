# Repeater chains to the partitions' scan controls and resets, laid along the channels and
# the die's margins, where rows are. Each partition has scan_en and scan_mode at its corner
# on the die edge and rst_n at the west or east end of its interface edge. Left to repair,
# these nets crossed whole partitions on M7 between two buffers: on the third routed top
# the scan_en and scan_mode feeds of u_dec2 ran 204 um from one BUFx6f to the next, 226 to
# 407 ps at SS against the 80 ps limit, and the reset pins saw 153 ps.
# Sourced by flow/top/place.tcl after the first repair.

source flow/clock_ports.tcl

# Points of a path as {x y} pairs in database units, a buffer every step along it; the
# chain's first buffer takes the source net, and its last drives the pin
proc lay_chain {source term points step master prefix} {
  set block [ord::get_db_block]
  set length 0.0
  set marks {}
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    set d [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend marks [list $length $x0 $y0 $x1 $y1 $d]
    set length [expr {$length + $d}]
  }
  set count [expr {max(1, int(ceil($length / $step)))}]
  set net $source
  set made {}
  for {set k 0} {$k < $count} {incr k} {
    # The k-th buffer stands at k steps along the path; the first at its start
    set at [expr {$k * $length / $count}]
    foreach mark $marks {
      lassign $mark start x0 y0 x1 y1 d
      if {$at <= $start + $d} break
    }
    set f [expr {$d > 0 ? ($at - $start) / $d : 0}]
    set x [expr {round($x0 + $f * ($x1 - $x0))}]
    set y [expr {round($y0 + $f * ($y1 - $y0))}]
    set name ${prefix}_$k
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend made $name
  }
  $term disconnect
  $term connect $net
  return $made
}

proc partition_feeds {master step} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend boxes [$inst getName] [$inst getBBox] }
  }
  set xs_min [lmap {n b} $boxes { $b xMin }]
  set xs_max [lmap {n b} $boxes { $b xMax }]
  set ys_min [lmap {n b} $boxes { $b yMin }]
  set ys_max [lmap {n b} $boxes { $b yMax }]
  # The array's margins and channels, midway
  set south [expr {([$core yMin] + [tcl::mathfunc::min {*}$ys_min]) / 2}]
  set north [expr {([$core yMax] + [tcl::mathfunc::max {*}$ys_max]) / 2}]
  set west_max [lsort -integer $xs_max]
  set east_min [lsort -integer $xs_min]
  set channel_x [expr {([lindex $west_max 0] + [lindex $east_min end]) / 2}]
  set low_top [lsort -integer $ys_max]
  set high_bottom [lsort -integer $ys_min]
  set channel_y [expr {([lindex $low_top 0] + [lindex $high_bottom end]) / 2}]
  puts [format "feeds: margins at y %.2f and %.2f um, channels at x %.2f and y %.2f um" \
    [expr {$south / 1000.0}] [expr {$north / 1000.0}] [expr {$channel_x / 1000.0}] [expr {$channel_y / 1000.0}]]

  # Reset chains run on SLVT: on the ninth top at global route the 13 regular-Vt stages to
  # u_dec0/rst_n took 887 ps at SS and missed setup by 90.1 ps. Scan controls are static in
  # each mode and stay on regular Vt.
  set buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
  set reset_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
  set made {}
  set old {}
  foreach {name box} $boxes {
    set inst [$block findInst $name]
    foreach pin {scan_en scan_mode rst_n} {
      set term [$inst findITerm $pin]
      set net [$term getNet]
      if {$net eq "NULL"} { error "$name/$pin is unconnected" }
      lappend old [$net getName]
      lassign [$term getAvgXY] ok px py
      if {$pin eq "rst_n"} {
        # From the reset register along the horizontal channel
        set driver [$net getFirstOutput]
        while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
          set net [[[$driver getInst] findITerm A] getNet]
          set driver [$net getFirstOutput]
        }
        if {$driver eq "NULL"} { error "$name/rst_n has no register behind it" }
        lassign [$driver getAvgXY] ok sx sy
        set points [list [list $sx $sy] [list $sx $channel_y] [list $px $channel_y] [list $px $py]]
      } else {
        # From the port at the foot of the vertical channel, along the margin on the pin's side
        set port [$block findBTerm $pin]
        set pnet [$port getNet]
        set source $pnet
        foreach load [$pnet getITerms] {
          if {[$load isInputSignal] && [string match input* [[$load getInst] getName]]} {
            set source [[[$load getInst] findITerm Y] getNet]
          }
        }
        set net $source
        set pbox [[lindex [$port getBPins] 0] getBBox]
        set sx [$pbox xMin]
        set sy [$pbox yMin]
        set margin [expr {$py < $channel_y ? $south : $north}]
        set points [list [list $sx $sy] [list $channel_x $south] [list $channel_x $margin] [list $px $margin] [list $px $py]]
      }
      set master [expr {$pin eq "rst_n" ? $reset_buffer : $buffer}]
      lappend made {*}[lay_chain $net $term $points $step $master feed_[string map {/ _} $name]_$pin]
    }
  }
  foreach name [lsort -unique $old] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { remove_unloaded_buffers $net }
  }
  # Supplies first: global_connect passes over cells that are marked do not touch
  global_connect
  set_dont_touch [get_cells $made]
  puts "[llength $made] feed buffers to the partitions' scan controls and resets"
}
