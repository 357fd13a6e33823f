[options]
mode prove
depth 6
multiclock on

[engines]
smtbmc z3

[script]
read_verilog -formal reset_length.v
read_slang synchronizer.sv reset_sync.sv fe_fifo.sv mutant_pointer_sync_reset.sv pointer_sync_reset.sv --top pointer_sync_reset
prep -top pointer_sync_reset
memory_map
opt_clean
setundef -init -zero

[files]
src/synchronizer.sv
src/reset_sync.sv
src/fe_fifo.sv
src/mutant_pointer_sync_reset.sv
reset_length.v
pointer_sync_reset.sv
