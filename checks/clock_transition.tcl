# Slew of every pin on a clock net at one corner, with extracted parasitics; judged by
# checks/clock_transition.py, which sets the environment:
# DATABASE, DESIGN, SPEF, ROLE (slow or fast), SDC, and LIBERTY and VIEWS for the block views.

source flow/common.tcl
set_thread_count 4

read_db $::env(DATABASE)
read_libraries $::env(ROLE)
foreach view $::env(LIBERTY) {
  if {![llength [get_libs -quiet [file rootname [file tail $view]]]]} { read_liberty $view }
}

# The SDC reads the mean clock arrival, so the parasitics come first and again after set_load
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_ROLE) $::env(ROLE)
set ::env(SIGNOFF_CORNER) $grade(corner,$::env(ROLE))
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
  if {[regexp {^ (\S+)$} $line -> pin]} { dict set unannotated $pin 1 }
}

set pins [get_pins -hierarchical *]
foreach port [get_ports *] {
  set pin [sta::get_port_pin $port]
  if {$pin ne "NULL"} { lappend pins $pin }
}
set count 0
foreach pin $pins {
  if {![sta::is_clock $pin]} continue
  incr count
  set name [get_full_name $pin]
  set slew [expr {1e12 * [sta::time_ui_sta [get_property $pin slew_max]]}]
  puts [format "SLEW %s %.2f" $name $slew]
  if {[dict exists $unannotated $name]} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > 1} { puts "UNANNOTATED $name" }
  }
}
puts "CLOCK_PINS $count"
