# Top scan chains stitched by location and the scan_en tree, sourced after global placement.
# The top's own chains take the scan_in ports that no partition uses, whose pins sit on the
# east edge. The flops of each clock domain are cut into bands from south to north, one band
# a chain, and each band runs west along its south half and back east along its north half,
# so that both ends lie near those pins. QN feeds the next SI directly, so the chains invert.

set block [ord::get_db_block]
set longest 300

# Chain ports: the scan_in bits that drive nothing yet
set ports {}
foreach term [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$term getName] -> index]} continue
  set net [$term getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} { lappend ports $index }
}
set ports [lsort -integer $ports]
if {![llength $ports]} { error "every scan_in port is taken by a partition" }
foreach index $ports {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach term [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
    if {[$term isOutputSignal] && [[[$term getInst] getMaster] isBlock]} {
      error "scan_out\[$index\] is driven by [[$term getInst] getName]"
    }
  }
}

# Clock domain of a flop: the port or pin that its clock comes from, through clock gates
# and buffers, with the parity of the inverters passed
proc clock_root {term} {
  set inverted 0
  while 1 {
    set net [$term getNet]
    if {$net eq "NULL"} { return unclocked }
    set source [lindex [$net getBTerms] 0]
    if {$source ne ""} { return "[$source getName] $inverted" }
    set driver ""
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
    if {$driver eq ""} { return undriven }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set term [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      if {[string match *INV* $master]} { set inverted [expr {!$inverted}] }
      set term [$inst findITerm A]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName] $inverted"
    }
  }
}

set domains {}
set total 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  dict lappend domains [clock_root [$inst findITerm CLK]] [list $inst $x $y]
  incr total
}

# Chains shared out by domain: each its fewest chains within the longest, then one at a
# time to the domain whose chains are longest
set shares {}
set given 0
dict for {domain flops} $domains {
  set share [expr {int(ceil([llength $flops] / double($longest)))}]
  dict set shares $domain $share
  incr given $share
}
if {$given > [llength $ports]} { error "$total flops need $given chains of at most $longest, but there are [llength $ports]" }
while {$given < [llength $ports]} {
  set widest ""
  dict for {domain flops} $domains {
    set length [expr {[llength $flops] / double([dict get $shares $domain])}]
    if {$widest eq "" || $length > $widest_length} {
      set widest $domain
      set widest_length $length
    }
  }
  dict incr shares $widest
  incr given
}

proc net_of {term name} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $term connect $net
  }
  return $net
}

# The tie cell and buffers that held scan_out low go once nothing else uses them
proc remove_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set driver ""
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} return
    set driver [$term getInst]
  }
  odb::dbNet_destroy $net
  if {$driver eq ""} return
  set inputs [lmap term [$driver getITerms] { if {![$term isInputSignal]} continue; $term getNet }]
  odb::dbInst_destroy $driver
  foreach input $inputs { remove_unloaded $input }
}

# A synchronizer's first stage is kept off the end of a chain, so that it never drives a
# scan_out port directly
proc first_stage {inst} {
  string match */meta_reg [$inst getName]
}

file mkdir $flow_dir/reports
set report [open $flow_dir/reports/scan_chains.txt w]
puts $report "chain  flops  domain  first  last"
set chain 0
foreach domain [lsort [dict keys $domains]] {
  set share [dict get $shares $domain]
  set flops [lsort -integer -index 2 [dict get $domains $domain]]
  set count [llength $flops]
  for {set band 0} {$band < $share} {incr band} {
    set part [lrange $flops [expr {$band * $count / $share}] [expr {($band + 1) * $count / $share - 1}]]
    set half [expr {[llength $part] / 2}]
    set order [concat [lsort -integer -decreasing -index 1 [lrange $part 0 [expr {$half - 1}]]] \
      [lsort -integer -index 1 [lrange $part $half end]]]
    set last [llength $order]
    while {[incr last -1] >= 0 && [first_stage [lindex $order $last 0]]} {}
    if {$last < 0} { error "chain of synchronizer stages only" }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    set index [lindex $ports $chain]

    # scan_in feeds the first flop, each QN the next SI, the last QN scan_out
    set previous [net_of [$block findBTerm "scan_in\[$index\]"] "scan_in\[$index\]"]
    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      set previous [net_of [$inst findITerm QN] "[$inst getName]_scan"]
    }
    set output [$block findBTerm "scan_out\[$index\]"]
    set tied [$output getNet]
    $output disconnect
    if {[llength [$previous getBTerms]]} { error "the last flop of chain $index already drives a port" }
    $output connect $previous

    remove_unloaded $tied
    puts $report [format "%5d  %5d  %s  %s  %s" $index [llength $order] [lindex $domain 0] \
      [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
    incr chain
  }
}
close $report
puts "$total flops stitched into $chain chains"

# The scan_en tree was built in name order before placement; it is built again over the
# placed flops, with the partitions' pins left on the port's net
set scan_enable [[$block findBTerm scan_en] getNet]
collapse_tree $scan_enable
set partition_pins [lmap term [$scan_enable getITerms] {
  if {![[[$term getInst] getMaster] isBlock]} continue
  set term
}]
foreach term $partition_pins { $term disconnect }
puts "scan_en tree of [buffer_tree $scan_enable BUFx4_ASAP7_75t_R 24] levels"
foreach term $partition_pins { $term connect $scan_enable }
