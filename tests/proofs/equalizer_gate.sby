[options]
mode prove
depth 12

[engines]
smtbmc z3

[script]
read_verilog -DFUNCTIONAL RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v
read_slang -I. garonne_pkg.sv eq_region.sv resampler.sv equalizer.sv sram_256x32.sv equalizer_gate.sv --top equalizer_gate
hierarchy -top equalizer_gate
flatten
prep -top equalizer_gate
setundef -init -zero

[files]
src/garonne_pkg.sv
src/eq_region.sv
src/resampler.sv
src/equalizer.sv
src/sram_256x32.sv
kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v
kit/RM_IHPSG13_1P_256x32_c2_bm_bist.v
equalizer_gate.sv
equalizer_gate_registers.svh src/equalizer_gate_registers.svh
