# Fill and the final database, DEF and netlist

source flow/common.tcl
set out $::env(OUT)
read_db $out/9_route.odb

# Every free site gets a filler, as the deck wants full rows
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
global_connect
check_supplies

if {![grt::have_detailed_routes]} { error "$out/9_route.odb is not routed" }
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [find_physical_only_masters] $out/final.v
