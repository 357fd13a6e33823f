[options]
mode prove
depth 2

[engines]
smtbmc z3

[script]
read_slang resampler.sv a2_im_load.sv --top a2_im_load
prep -top a2_im_load
setundef -init -zero

[files]
src/resampler.sv
a2_im_load.sv
