module rec_pipe (
  input  logic         clk_rec,
  input  logic         rst_rec_n,
  input  logic [135:0] rec_in,
  output logic [135:0] rec_out
);

  logic rec_rst_n;

  reset_sync u_rst_rec (.clk(clk_rec), .rst_in_n(rst_rec_n), .rst_out_n(rec_rst_n));

  // bus stages, without reset
  logic [135:0] west_stage;
  logic [135:0] east_stage;

  always_ff @(posedge clk_rec) begin
    west_stage <= rec_in;
    east_stage <= west_stage;
  end

  // The output mask follows the words through both stages, so a word sampled
  // while the synchronized reset was still low is never shown. Its reset is
  // asynchronous and clears rec_out as soon as rst_rec_n falls.
  logic west_valid;
  logic east_valid;

  always_ff @(posedge clk_rec or negedge rec_rst_n) begin
    if (!rec_rst_n) begin
      west_valid <= 1'b0;
      east_valid <= 1'b0;
    end else begin
      west_valid <= 1'b1;
      east_valid <= west_valid;
    end
  end

  assign rec_out = east_stage & {136{east_valid}};

  // rules
  zero_in_reset: assert property (@(posedge clk_rec)
    $past(!rst_rec_n) && !rst_rec_n |-> rec_out == '0);

  two_cycles: assert property (@(posedge clk_rec) disable iff (!rst_rec_n)
    east_valid |-> rec_out == $past(rec_in, 2));

endmodule
