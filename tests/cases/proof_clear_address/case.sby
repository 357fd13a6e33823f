[options]
mode prove
depth 4

[engines]
smtbmc z3

[script]
read_slang -I. garonne_pkg.sv sequencer.sv mutant_clear_address.sv sequencer_pair.sv --top sequencer_pair
prep -top sequencer_pair
setundef -init -zero

[files]
src/garonne_pkg.sv
src/sequencer.sv
mutant_clear_address.sv
src/sequencer_pair.sv
sequencer_outputs.svh src/sequencer_outputs.svh
properties.svh outputs.svh
