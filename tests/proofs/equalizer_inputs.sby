[options]
mode prove
depth 4

[engines]
smtbmc z3

[script]
read_slang garonne_pkg.sv sequencer.sv equalizer_inputs.sv --top equalizer_inputs
prep -top equalizer_inputs
setundef -init -zero

[files]
src/garonne_pkg.sv
src/sequencer.sv
equalizer_inputs.sv
