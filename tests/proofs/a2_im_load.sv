// The mutant loads a2_im at every edge. a2_im is read only in the horner add at offset 2 of a computing
// window, so the mutant equals the resampler if a2_im there holds the quadratic coefficient of the
// cycle before, the value that the mutant would hold.
module a2_im_load (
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

  logic [19:0] quadratic_before;

  always_ff @(posedge clk) begin
    quadratic_before <= original.quadratic;
  end

  always_comb begin
    if (original.computing_window && original.offset == 3'd1) begin
      assert (original.a2_im == original.quadratic);
    end
    if (original.computing_window && original.offset == 3'd2) begin
      assert (original.a2_im == quadratic_before);
    end
  end

endmodule
