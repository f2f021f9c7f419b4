# The ECO's threshold swaps applied to a fresh copy of the routed database, by master alone
# Run by flow/eco.tcl: DATABASE=9_route.odb SWAPS=list OUTPUT=10_eco.odb openroad -exit flow/eco_apply.tcl

source flow/common.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]

set channel [open $::env(SWAPS)]
set count 0
foreach line [split [read $channel] "\n"] {
  if {$line eq ""} continue
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} { error "ECO: no instance $name or master $master_name" }
  if {![$inst swapMaster $master]} { error "ECO: $name cannot take $master_name" }
  incr count
}
close $channel
puts "ECO: $count masters swapped on the routed database"
write_db $::env(OUTPUT)
