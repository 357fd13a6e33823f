[options]
mode prove
depth 2

[engines]
smtbmc z3

[script]
read_slang resampler.sv writing_window.sv --top writing_window
prep -top writing_window
setundef -init -zero

[files]
src/resampler.sv
writing_window.sv
