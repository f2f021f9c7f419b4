# Flat timing of the top with every partition copy at one corner, in OpenSTA; judged by
# checks/flat_timing.py, which sets the environment: ROLE (slow or fast), TOP_NETLIST,
# PARTITION_NETLIST, TOP_SPEF, PARTITION_SPEF, SDC and LIBERTY for any further views.

# flow/common.tcl is written for openroad, whose names for these two differ in sta
if {[info commands set_thread_count] eq ""} { proc set_thread_count {count} { sta::set_thread_count $count } }
if {[info commands suppress_message] eq ""} { proc suppress_message {tool id} { suppress_msg $id } }
source flow/common.tcl
set_thread_count 4

# Cell and SRAM libraries only: the partition comes from its netlist, not from its view
set ::env(DESIGN) bhs_dec
set role $::env(ROLE)
read_libraries $role
foreach view $::env(LIBERTY) { read_liberty $view }
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PARTITION_NETLIST)
link_design bhs_top

set partitions [get_cells -quiet -filter "ref_name == bhs_dec" *]
puts "PARTITIONS [llength $partitions]"
proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  foreach inst $::partitions { read_spef -path [get_full_name $inst] $::env(PARTITION_SPEF) }
}

# The port budgets follow the mean clock arrival of the registers. Sign-off's top run sees
# the partitions as macros and takes that mean over the top's own registers; read flat,
# the partitions' 48,876 registers would move it, and the third top's port paths then read
# 90 ps worse here than at sign-off. The mean keeps to the top's own registers.
if {[info commands ::clock_arrival::latencies_all] eq ""} {
  source /opt/signoff/sdc.tcl
  rename ::clock_arrival::latencies ::clock_arrival::latencies_all
  proc ::clock_arrival::latencies {{skip {}}} {
    set prefixes [lmap inst $::partitions { string cat [get_full_name $inst] / }]
    set kept {}
    dict for {clock pins} [::clock_arrival::latencies_all $skip] {
      dict for {pin corners} $pins {
        set name [sta::get_full_name $pin]
        set inside 0
        foreach prefix $prefixes { if {[string first $prefix $name] == 0} { set inside 1; break } }
        if {!$inside} { dict set kept $clock $pin $corners }
      }
    }
    return $kept
  }
  # The SDC sources that file again, which would put the plain mean back
  rename ::source ::clock_arrival::source_plain
  proc ::source {args} {
    if {[file normalize [lindex $args end]] eq "/opt/signoff/sdc.tcl"} return
    uplevel 1 [list ::clock_arrival::source_plain {*}$args]
  }
}

# The SDC reads the mean clock arrival, so the parasitics come first and again after set_load
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_ROLE) $role
set ::env(SIGNOFF_CORNER) $grade(corner,$role)
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_parasitics

# Drivers with loads but no parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set unannotated 0
set partial 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} { set section [expr {$partly ne "" ? "partial" : "none"}] }
  if {![regexp {^ (\S+)$} $line -> name]} continue
  if {$section eq "partial"} { incr partial; continue }
  set pin [get_pins -quiet $name]
  set port [expr {$pin eq "" ? [get_ports -quiet $name] : ""}]
  if {$port ne ""} { set pin [sta::get_port_pin $port] }
  set net [expr {$pin in {"" NULL} ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > 1} {
    incr unannotated
    puts "UNANNOTATED $name"
  }
}
puts "PARTIAL $partial"

set side [expr {$role eq "slow" ? "max" : "min"}]
puts "BEGIN_PATHS"
report_checks -path_delay $side -group_path_count 10 -format end
puts "END_PATHS"
report_checks -path_delay $side -group_path_count 3 -fields {slew cap fanout} -digits 1
puts "WNS [expr {1e12 * [sta::worst_slack_cmd $side]}]"
puts "TNS [expr {1e12 * [sta::total_negative_slack_cmd $side]}]"
