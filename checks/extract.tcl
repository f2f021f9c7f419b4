# Parasitics and netlist of a routed database, for the checks when sign-off has written none.
# Run from the project root: DATABASE=final.odb OUT=folder openroad -no_init -exit checks/extract.tcl

source flow/common.tcl
set_thread_count 4

read_db $::env(DATABASE)
set out $::env(OUT)
file mkdir $out
write_verilog $out/final.v

# ASAP7 has one extraction rule set, so both corners take this SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $grade(kit)/rcx_patterns.rules
write_spef $out/extracted.spef
