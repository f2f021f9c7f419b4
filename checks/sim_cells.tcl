# Simulation models of the kit's cells, written to CELLS by: yosys -c checks/sim_cells.tcl

yosys -import
source build/grade/grade.tcl
set cells $::env(CELLS)
file mkdir [file dirname $cells]

# The Liberty gives the clock gates as a state table, which read_liberty cannot model, so
# they are skipped here and collected by name for the models below
set libs {}
foreach flavour $grade(flavours) { lappend libs {*}$grade(libs,typical,$flavour) }
set gates {}
foreach lib $libs {
  read_liberty -overwrite -ignore_miss_func $lib
  foreach {all name} [regexp -all -inline -line {^\s*cell\s*\(\s*"?(ICG\w+?)"?\s*\)} [exec zcat -f $lib]] {
    lappend gates $name
  }
}
if {![llength $gates]} { error "no clock gate cells found in the Liberty" }
write_verilog -noattr $cells

# Clock gates: a latch transparent while CLK is low holds ENA or SE, and GCLK is CLK
# ANDed with it. The latch takes no initial value, so an unknown enable stays unknown.
set file [open $cells a]
foreach gate [lsort -unique $gates] {
  puts $file "
module $gate (CLK, ENA, SE, GCLK);
  input CLK, ENA, SE;
  output GCLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule"
}
close $file
puts "[llength [lsort -unique $gates]] clock gate models added"
