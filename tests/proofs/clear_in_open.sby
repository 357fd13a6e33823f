[options]
mode prove
depth 12

[engines]
smtbmc z3

[script]
read_slang -I. garonne_pkg.sv sequencer.sv mutant_clear_in_open.sv sequencer_pair.sv --top sequencer_pair
prep -top sequencer_pair
setundef -init -zero

[files]
src/garonne_pkg.sv
src/sequencer.sv
src/mutant_clear_in_open.sv
src/sequencer_pair.sv
sequencer_outputs.svh src/sequencer_outputs.svh
sequencer_registers.svh
properties.svh clear_in_open.svh
