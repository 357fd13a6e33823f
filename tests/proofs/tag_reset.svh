// The mutant's tag pipeline has no reset and keeps shifting while rst_n is low. The sequencer stays in
// OPEN in reset and issues no tag, so the pipeline is empty after six edges. rst_n (from rst_dsp_n, at
// least 500 ns or 59 cycles) is assumed low for at least 8 edges. The region gates stay closed while
// rst_n is low, so no region takes a command of those cycles.
logic       rst_previous;
logic [3:0] low_edges;

always_ff @(posedge clk) begin
  rst_previous <= rst_n;
  if (rst_n) begin
    low_edges <= 4'd0;
  end else if (low_edges != 4'd15) begin
    low_edges <= low_edges + 4'd1;
  end
end

always_comb begin
  if (rst_n && !rst_previous) begin
    assume (low_edges >= 4'd8);
  end
end

always_comb begin
  `include "sequencer_registers.svh"
  assert (original.write_pending == mutant.write_pending);
  assert (original.write_cycles == mutant.write_cycles);
  if (rst_n) begin
    `include "sequencer_outputs.svh"
    for (int i = 1; i < 7; i++) begin
      assert (original.tag[i] == mutant.tag[i]);
    end
  end else begin
    assert (!original_gate_filter_en && !original_gate_update_en && !original_gate_equalizer_en);
    assert (!mutant_gate_filter_en && !mutant_gate_update_en && !mutant_gate_equalizer_en);
  end
end
