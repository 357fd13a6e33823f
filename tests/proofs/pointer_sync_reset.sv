// The mutant's synchronizer of write pointer bit 1 has no reset and keeps shifting while the clk_dsp side
// is in reset. Within three clk_fe edges of rst_dsp_n the write side sees the reset and holds its pointer
// at 0, and three clk_dsp edges later the synchronizer holds 0 as the reset one does. Both clocks are free
// and the reset length is that of module reset_length.
module pointer_sync_reset (
  input logic        clk_fe,
  input logic        clk_dsp,
  input logic        rst_fe_port_n,
  input logic        rst_dsp_port_n,
  input logic        fe_valid,
  input logic [35:0] fe_data,
  input logic        rd_take
);

  logic fe_rst_n;
  logic dsp_rst_n;

  reset_sync u_rst_fe (.clk(clk_fe), .rst_in_n(rst_fe_port_n), .rst_out_n(fe_rst_n));
  reset_sync u_rst_dsp (.clk(clk_dsp), .rst_in_n(rst_dsp_port_n), .rst_out_n(dsp_rst_n));

  logic [1:0] fe_edges;
  logic [1:0] dsp_edges;

  reset_length u_reset_length (
    .clk_fe    (clk_fe),
    .clk_dsp   (clk_dsp),
    .rst_dsp_n (rst_dsp_port_n),
    .fe_edges  (fe_edges),
    .dsp_edges (dsp_edges)
  );

  logic        original_rd_valid;
  logic [35:0] original_rd_data;
  logic        original_rd_cleared;
  logic        mutant_rd_valid;
  logic [35:0] mutant_rd_data;
  logic        mutant_rd_cleared;

  fe_fifo original (
    .clk_fe     (clk_fe),
    .fe_rst_n   (fe_rst_n),
    .fe_valid   (fe_valid),
    .fe_data    (fe_data),
    .clk_dsp    (clk_dsp),
    .dsp_rst_n  (dsp_rst_n),
    .rd_valid   (original_rd_valid),
    .rd_data    (original_rd_data),
    .rd_take    (rd_take),
    .rd_cleared (original_rd_cleared)
  );

  fe_fifo_mutant mutant (
    .clk_fe     (clk_fe),
    .fe_rst_n   (fe_rst_n),
    .fe_valid   (fe_valid),
    .fe_data    (fe_data),
    .clk_dsp    (clk_dsp),
    .dsp_rst_n  (dsp_rst_n),
    .rd_valid   (mutant_rd_valid),
    .rd_data    (mutant_rd_data),
    .rd_take    (rd_take),
    .rd_cleared (mutant_rd_cleared)
  );

  logic [2:0] original_stage;
  logic [2:0] mutant_stage;

  assign original_stage = original.g_pointer_sync[1].u_write.stage;
  assign mutant_stage = mutant.g_pointer_sync[1].g_unreset.u_write.stage;

  always_comb begin
    assert (original_rd_valid == mutant_rd_valid);
    assert (original_rd_data == mutant_rd_data);
    assert (original_rd_cleared == mutant_rd_cleared);
  end

  // both copies agree but for the mutated synchronizer, which agrees once the clk_dsp side runs
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      assert (original.words[i] == mutant.words[i]);
    end
    assert (original.in_valid == mutant.in_valid);
    assert (original.in_data == mutant.in_data);
    assert (original.write_count == mutant.write_count);
    assert (original.write_gray == mutant.write_gray);
    assert (original.full == mutant.full);
    assert (original.fetch_count == mutant.fetch_count);
    assert (original.fetch_gray == mutant.fetch_gray);
    assert (original.read_count == mutant.read_count);
    assert (original.read_gray == mutant.read_gray);
    assert (original.rd_valid == mutant.rd_valid);
    assert (original.rd_data == mutant.rd_data);
    assert (original.clearing == mutant.clearing);
    assert (original.u_dsp_running.stage == mutant.u_dsp_running.stage);
    assert (original.u_fe_running.stage == mutant.u_fe_running.stage);
    assert (original.g_pointer_sync[0].u_write.stage == mutant.g_pointer_sync[0].g_reset.u_write.stage);
    assert (original.g_pointer_sync[2].u_write.stage == mutant.g_pointer_sync[2].g_reset.u_write.stage);
    assert (original.g_pointer_sync[3].u_write.stage == mutant.g_pointer_sync[3].g_reset.u_write.stage);
    assert (original.g_pointer_sync[4].u_write.stage == mutant.g_pointer_sync[4].g_reset.u_write.stage);
    assert (original.g_pointer_sync[0].u_read.stage == mutant.g_pointer_sync[0].u_read.stage);
    assert (original.g_pointer_sync[1].u_read.stage == mutant.g_pointer_sync[1].u_read.stage);
    assert (original.g_pointer_sync[2].u_read.stage == mutant.g_pointer_sync[2].u_read.stage);
    assert (original.g_pointer_sync[3].u_read.stage == mutant.g_pointer_sync[3].u_read.stage);
    assert (original.g_pointer_sync[4].u_read.stage == mutant.g_pointer_sync[4].u_read.stage);
    if (dsp_rst_n) begin
      assert (original_stage == mutant_stage);
    end
  end

  // the write side clears its pointer while rst_dsp_n is low, and the mutated synchronizer empties
  always_comb begin
    assert (u_rst_dsp.stage != 2'b10 && u_rst_fe.stage != 2'b10);
    if (dsp_edges != 2'd0) begin
      assert (fe_edges == 2'd3);
    end
    if (!rst_dsp_port_n && fe_edges >= 2'd1) begin
      assert (original.u_dsp_running.stage[0] == 1'b0);
    end
    if (!rst_dsp_port_n && fe_edges >= 2'd2) begin
      assert (original.u_dsp_running.stage == 2'b00);
    end
    if (!rst_dsp_port_n && fe_edges == 2'd3) begin
      assert (original.write_gray == 5'd0);
      assert (mutant_stage[0] == 1'b0 || dsp_edges == 2'd0);
      assert (mutant_stage[1:0] == 2'b00 || dsp_edges <= 2'd1);
      assert (mutant_stage == 3'b000 || dsp_edges <= 2'd2);
    end
    if (!dsp_rst_n && rst_dsp_port_n) begin
      assert (original.u_dsp_running.stage == 2'b00);
      assert (original.write_gray == 5'd0);
      assert (mutant_stage == 3'b000);
    end
  end

endmodule
