# Gate netlist of a database for simulation. Environment: ODB (input), NETLIST (output).
read_db $::env(ODB)
write_verilog $::env(NETLIST)
