s/^  assign clear_address = count\[7:0\];$/  assign clear_address = {count[7:1], 1'b0};/
s/^module sequencer$/module sequencer_mutant/
