module mac_lane (
  input  logic               clk,
  input  logic               rst_n,

  // operands, conj(a) * b
  input  logic               load,
  input  logic               first,
  input  logic               lag,
  input  logic [31:0]        a,
  input  logic [31:0]        b,

  // hydrophone sample for the residual
  input  logic [31:0]        sample,

  output logic signed [40:0] acc_re,
  output logic signed [40:0] acc_im,
  output logic [31:0]        error
);

  // operand stage
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic               operand_valid;
  logic               operand_first;
  logic               operand_lag;

  always_ff @(posedge clk) begin
    if (load) begin
      a_re <= a[31:16];
      a_im <= a[15:0];
      b_re <= b[31:16];
      b_im <= b[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_lag <= 1'b0;
    end else begin
      operand_valid <= load;
      operand_first <= first;
      operand_lag <= lag;
    end
  end

  // product stage
  logic signed [31:0] product_rr;
  logic signed [31:0] product_ii;
  logic signed [31:0] product_ri;
  logic signed [31:0] product_ir;
  logic               product_valid;
  logic               product_first;
  logic               product_lag;

  always_ff @(posedge clk) begin
    product_rr <= a_re * b_re;
    product_ii <= a_im * b_im;
    product_ri <= a_re * b_im;
    product_ir <= a_im * b_re;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_lag <= 1'b0;
    end else begin
      product_valid <= operand_valid;
      product_first <= operand_first;
      product_lag <= operand_lag;
    end
  end

  // accumulate stage
  // a first product starts from the rounding constant of its scaling
  logic signed [40:0] rounding;
  logic signed [40:0] base_re;
  logic signed [40:0] base_im;

  assign rounding = product_lag ? 41'sd4194304 : 41'sd16384;
  assign base_re = product_first ? rounding : acc_re;
  assign base_im = product_first ? rounding : acc_im;

  always_ff @(posedge clk) begin
    if (product_valid) begin
      acc_re <= base_re + 41'(product_rr) + 41'(product_ii);
      acc_im <= base_im + 41'(product_ri) - 41'(product_ir);
    end
  end

  // residual e = sat16(d - y)
  logic signed [26:0] difference_re;
  logic signed [26:0] difference_im;

  assign difference_re = 27'(signed'(sample[31:16])) - 27'(signed'(acc_re[40:15]));
  assign difference_im = 27'(signed'(sample[15:0])) - 27'(signed'(acc_im[40:15]));

  function automatic logic [15:0] saturate16(input logic signed [26:0] value);
    if (value > 27'sd32767) begin
      return 16'h7FFF;
    end else if (value < -27'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  assign error = {saturate16(difference_re), saturate16(difference_im)};

endmodule
