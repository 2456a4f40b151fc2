# RTL reference for the scan capture test
yosys -import

set top $::env(REFERENCE_TOP)
set out $::env(REFERENCE_OUT)

# Read the RTL with the macros as black boxes, as synthesis reads it
read_verilog -sv -lib tb/kit_cells.sv
set boxes {}
foreach model $::env(REFERENCE_MACROS) {
  lappend boxes --blackboxed-module [file rootname [file tail $model]]
}
yosys read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $top -Irtl \
  {*}$::env(REFERENCE_FILES) {*}$::env(REFERENCE_MACROS) {*}$boxes
setattr -unset init
hierarchy -check -top $top
opt_clean -purge

# Run the coarse steps of synthesis and map the arrays to registers
# The register names then follow those of the netlist. Nothing is mapped to
# cells, and every step keeps the logic of the RTL.
synth -flatten -run :fine -noabc -noalumacc
opt -fast -full
memory_map
opt -full

# Write the reference under its own module name
yosys rename $top ${top}_reference
write_json $out/reference.json
write_verilog -noattr $out/reference.v

# Merge the registers that are equal after mapping to gates
# Synthesis merges these too, so the names of each merged group tell which
# flip-flop of the netlist stands for a register that it lacks.
techmap
opt -fast -full
opt_merge -share_all
opt_clean
write_json $out/merged.json
