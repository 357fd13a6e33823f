always_comb begin
  `include "sequencer_outputs.svh"
end
