// The equalizer region clocked at every edge, as if its gate were always open. In every cycle in which
// the sequencer keeps the gate closed (en low), the region must leave u_eqs alone and keep every register,
// so that the edges that the gate removes change nothing. The sequencer raises en whenever the region was
// busy or took clear, a residual word or start in the cycle before, and whenever it takes one of them,
// and it gives clear only before the first start after a reset (proof equalizer_inputs).
// feedforward_pipe alone follows tap at every edge. It is read only after two open edges in a row, so
// it then holds the same value with or without the gate.
module equalizer_gate (
  input logic                   clk,
  input logic                   rst_n,
  input logic                   en,
  input garonne_pkg::settings_t settings,
  input logic                   clear,
  input logic                   res_write,
  input logic [2:0]             res_index,
  input logic [31:0]            res_data,
  input logic                   start
);

  eq_region region (
    .clk        (clk),
    .rst_n      (rst_n),
    .settings   (settings),
    .clear      (clear),
    .clear_done (),
    .res_write  (res_write),
    .res_index  (res_index),
    .res_data   (res_data),
    .start      (start),
    .busy       (),
    .out_valid  (),
    .out_data   ()
  );

  logic started;
  logic busy_before;
  logic command_before;
  logic closed_before;
  logic running_before;
  logic open_before;
  logic open_two_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      busy_before <= 1'b0;
      command_before <= 1'b0;
    end else begin
      started <= started || start;
      busy_before <= region.busy;
      command_before <= clear || res_write || start;
    end
  end

  always_ff @(posedge clk) begin
    closed_before <= !en;
    running_before <= rst_n;
    open_before <= en;
    open_two_before <= open_before;
  end

  always_comb begin
    if (clear || res_write || start || busy_before || command_before) begin
      assume (en);
    end
    assume (!(clear && started));
  end

  always_comb begin
    if (!en && rst_n) begin
      assert (!region.memory_enable);
    end
  end

  // the region's own states hold its units idle and their pipelines empty; region state codes 0 to 4
  // are IDLE, CLEAR, READOUT, RESAMPLE and EQUALIZE, and code 0 is IDLE in each unit
  always_comb begin
    assert (region.busy == (region.state != 3'd0));
    if (region.residual_write) begin
      assert (command_before);
    end
    if (!started) begin
      assert (region.state <= 3'd1);
    end
    if (region.state == 3'd3) begin
      assert (region.u_equalizer.state == 2'd0 && !region.u_equalizer.done);
    end
    if (region.state == 3'd4) begin
      assert (region.u_resampler.state == 2'd3);
      assert (!region.u_resampler.sample_ready && !region.u_resampler.done);
    end
    if (region.state <= 3'd2) begin
      assert (region.u_resampler.state == 2'd0);
      assert (!region.u_resampler.sample_ready && !region.u_resampler.done);
      assert (region.u_equalizer.state == 2'd0);
      assert (!region.u_equalizer.done && !region.u_equalizer.symbol_valid);
      assert (region.u_equalizer.filter_operand_pipe == 2'd0);
      assert (region.u_equalizer.update_operand_pipe == 2'd0);
      assert (region.u_equalizer.filter_coefficient_pipe == 2'd0);
      assert (region.u_equalizer.update_coefficient_pipe == 2'd0);
      assert (region.u_equalizer.last_pipe == 7'd0);
      assert (!region.u_equalizer.filter_product_imag && !region.u_equalizer.update_product_imag);
      assert (!region.u_equalizer.filter_sum_real && !region.u_equalizer.filter_sum_imag);
      assert (!region.u_equalizer.update_sum_real && !region.u_equalizer.update_sum_imag);
      assert (!region.u_equalizer.accumulate_real && !region.u_equalizer.accumulate_imag);
      assert (!region.u_equalizer.delta_real && !region.u_equalizer.delta_imag);
      assert (!region.u_equalizer.write_real && !region.u_equalizer.write_imag);
    end
    if (region.state <= 3'd1) begin
      assert (region.readout_pipe == 2'd0);
    end
  end

  always_comb begin
    if (region.u_equalizer.filter_operand_pipe[1] || region.u_equalizer.update_operand_pipe[1]) begin
      assert (open_before && open_two_before);
    end
  end

  always @(posedge clk) begin
    if (closed_before && running_before && rst_n) begin
      `include "equalizer_gate_registers.svh"
    end
  end

endmodule
