# Top scan flops: every DFFHQN of the top's own logic becomes its SDFH twin with SE on
# scan_en. The chains are stitched by location after global placement (flow/top/scan_stitch.tcl).
# Run from the project root: DESIGN=bhs_top openroad -exit flow/top/scan.tcl

source flow/common.tcl
set_thread_count 4

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow_top"}]
read_db $flow_dir/3_pdn.odb
read_libraries slow

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan_en has no net" }

# odb cannot swap to a master with more pins, so each flop is rebuilt under its own name
set flops [lmap inst [$block getInsts] {
  if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
  set inst
}]
foreach inst $flops {
  set master [[$inst getMaster] getName]
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size flavour
  set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} { error "$master has no scan twin" }
  set name [$inst getName]
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL"} { lappend nets [[$term getMTerm] getName] [$term getNet] }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets { [$flop findITerm $pin] connect $net }
  [$flop findITerm SE] connect $scan_enable
}

# Flops without a scan twin would fall out of the chains; the partitions hold their own
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
    error "[$inst getName] ([$master getName]) has no scan twin"
  }
}
puts "[llength $flops] flops swapped to scan flops"

# scan_en tree over the top's own loads
# The partitions' scan_en pins stay on the port's net, to be buffered by repair: a tree
# leaf would lump the four of them, 200 um apart, with top flops into one cluster.
set partition_pins [lmap term [$scan_enable getITerms] {
  if {![[[$term getInst] getMaster] isBlock]} continue
  set term
}]
foreach term $partition_pins { $term disconnect }
puts "scan_en tree of [buffer_tree $scan_enable BUFx4_ASAP7_75t_R 24] levels"
foreach term $partition_pins { $term connect $scan_enable }
global_connect

write_db $flow_dir/3_scan.odb
