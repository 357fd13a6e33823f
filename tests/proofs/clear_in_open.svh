// The mutant also decodes OPEN as CLEAR, so in OPEN it raises memory commands and eq_clear. OPEN is the
// state in reset and in the cycle after it, and there every region gate is still closed, so no region
// takes them. A region takes a command at the end of a cycle only when that cycle's gate enable is high.
always_comb begin
  assert (original_boundary == mutant_boundary);
  assert (original_fifo_take == mutant_fifo_take);
  assert (original_take == mutant_take);
  assert (original_staged == mutant_staged);
  assert (original_gate_filter_en == mutant_gate_filter_en);
  assert (original_gate_update_en == mutant_gate_update_en);
  assert (original_gate_equalizer_en == mutant_gate_equalizer_en);
  assert (original_history_start == mutant_history_start);
  assert (original_history_shift == mutant_history_shift);
  assert (original_lag_update == mutant_lag_update);
  assert (original_mac_load == mutant_mac_load);
  assert (original_mac_first == mutant_mac_first);
  assert (original_mac_lag == mutant_mac_lag);
  assert (original_mac_correlation == mutant_mac_correlation);
  assert (original_mac_select == mutant_mac_select);
  assert (original_error_write == mutant_error_write);
  assert (original_error_round == mutant_error_round);
  assert (original_lane_forget == mutant_lane_forget);
  assert (original_lane_column == mutant_lane_column);
  assert (original_lane_conjugate == mutant_lane_conjugate);
  assert (original_fetch == mutant_fetch);
  assert (original_fetch_group == mutant_fetch_group);
  assert (original_fetched == mutant_fetched);
  assert (original_eq_res_write == mutant_eq_res_write);
  assert (original_eq_res_index == mutant_eq_res_index);
  assert (original_eq_start == mutant_eq_start);
  assert (original_sets == mutant_sets);
  assert (original_dropped_sets == mutant_dropped_sets);
  assert (original_cycles_last == mutant_cycles_last);
  assert (original_cycles_max == mutant_cycles_max);
  assert (original_clear_done == mutant_clear_done);
  if (original_gate_filter_en) begin
    assert (original_ref_enable == mutant_ref_enable);
    assert (original_ref_write == mutant_ref_write);
    assert (original_ref_addr == mutant_ref_addr);
    assert (original_ref_clear == mutant_ref_clear);
    assert (original_tap_enable == mutant_tap_enable);
    assert (original_tap_write == mutant_tap_write);
    assert (original_tap_address_load == mutant_tap_address_load);
    assert (original_tap0_addr == mutant_tap0_addr);
    assert (original_tap1_addr == mutant_tap1_addr);
    assert (original_tap_clear == mutant_tap_clear);
  end
  if (original_gate_update_en) begin
    assert (original_res_read == mutant_res_read);
    assert (original_res_read_addr == mutant_res_read_addr);
    assert (original_res_write == mutant_res_write);
    assert (original_res_write_addr == mutant_res_write_addr);
    assert (original_res_write_lanes == mutant_res_write_lanes);
    assert (original_res_track == mutant_res_track);
    assert (original_res_clear == mutant_res_clear);
  end
  if (original_gate_equalizer_en) begin
    assert (original_eq_clear == mutant_eq_clear);
  end
  if (original.state != 4'd0) begin
    `include "sequencer_outputs.svh"
  end
end

always_comb begin
  `include "sequencer_registers.svh"
  for (int i = 1; i < 7; i++) begin
    assert (original.tag[i] == mutant.tag[i]);
  end
  if (!(original.state == 4'd1 && original.count == 10'd0)) begin
    assert (original.write_pending == mutant.write_pending);
  end
  if (!(original.state == 4'd1 && original.count == 10'd1)) begin
    assert (original.write_cycles == mutant.write_cycles);
  end
end
