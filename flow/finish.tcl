# Fill and the final database, DEF and netlist

source flow/common.tcl
set out $::env(OUT)
read_db $out/10_buffer.odb

# Every free site gets a filler, as the deck wants full rows. Each flavour's rows take its
# own fillers.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies

if {![grt::have_detailed_routes]} { error "$out/10_buffer.odb is not routed" }
write_db $out/final.odb
write_def $out/final.def
# The netlist leaves out cells without signal pins (fillers and taps)
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $physical [$master getName]] >= 0} continue
  set signals [lmap term [$master getMTerms] { if {[$term getSigType] in {POWER GROUND}} continue; set term }]
  if {![llength $signals]} { lappend physical [$master getName] }
}
write_verilog -remove_cells $physical $out/final.v
