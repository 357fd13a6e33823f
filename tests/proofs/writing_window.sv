// The mutant drops state == RUN from writing_window, which is read only as write_request (offset 5)
// and finish_im (offset 0). It equals the resampler if no window of 2 or more meets offset 5 or 0 outside
// RUN. That holds while clear comes only before the first start after a reset, which the sequencer keeps
// (proof equalizer_inputs).
module writing_window (
  input logic        clk,
  input logic        rst_n,
  input logic        clear,
  input logic [23:0] rate,
  input logic [1:0]  history_pointer,
  input logic        start,
  input logic        resume,
  input logic [31:0] memory_rdata
);

  resampler original (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear),
    .rate            (rate),
    .history_pointer (history_pointer),
    .start           (start),
    .resume          (resume),
    .sample_ready    (),
    .done            (),
    .delay_pointer   (),
    .memory_enable   (),
    .memory_write    (),
    .memory_address  (),
    .memory_wdata    (),
    .memory_rdata    (memory_rdata)
  );

  logic started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (start) begin
      started <= 1'b1;
    end
  end

  always_comb begin
    assume (!(clear && started));
  end

  // state code 2 is RUN
  logic running;

  assign running = original.state == 2'd2;

  always_comb begin
    if (!running && original.window >= 4'd2) begin
      assert (original.offset != 3'd5 && original.offset != 3'd0);
    end
    if (!running) begin
      assert (original.cycle == 7'd0 || original.cycle == 7'd78);
    end
    if (running) begin
      assert (original.cycle <= 7'd77);
    end
    if (!started) begin
      assert (original.state == 2'd0 && original.cycle == 7'd0);
    end
  end

endmodule
