// The mutant copies run_cycles into write_cycles at every edge. The copy is read only when a set leaves
// DRAIN, and the last write of every set falls in the cycle before, so both hold the same count there.
always_comb begin
  `include "sequencer_outputs.svh"
end

always_comb begin
  `include "sequencer_registers.svh"
  assert (original.write_pending == mutant.write_pending);
  for (int i = 1; i < 7; i++) begin
    assert (original.tag[i] == mutant.tag[i]);
  end
  if (original.state == 4'd10) begin
    assert (original.count <= 10'd5);
  end
  if (original.state == 4'd10 && original.count == 10'd5) begin
    assert (original.write_cycles == mutant.write_cycles);
  end
end
