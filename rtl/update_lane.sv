module update_lane (
  input  logic        clk,
  input  logic [3:0]  lambda_shift,

  // first stage: entry r_k from u_res, lag from u_ref
  input  logic        forget,
  input  logic        column,
  input  logic [47:0] entry,
  input  logic [31:0] lag,
  input  logic        conjugate,

  // steps of the real and imaginary part of tap p
  input  logic        step_re_valid,
  input  logic        step_re_negative,
  input  logic [3:0]  step_re_exponent,
  input  logic        step_im_valid,
  input  logic        step_im_negative,
  input  logic [3:0]  step_im_exponent,

  // correlation term rnd(conj(e) x[n-k], 15), taken in the second stage
  input  logic [35:0] term,

  output logic [47:0] result
);

  logic signed [23:0] entry_re;
  logic signed [23:0] entry_im;
  logic signed [16:0] column_re;
  logic signed [16:0] column_im;

  assign entry_re = entry[47:24];
  assign entry_im = entry[23:0];
  assign column_re = 17'(signed'(lag[31:16]));
  assign column_im = conjugate ? -17'(signed'(lag[15:0])) : 17'(signed'(lag[15:0]));

  // shift(c, t - 7) as (c * 2^8) >>> (15 - t), rounded toward minus infinity
  function automatic logic signed [24:0] scale(input logic signed [16:0] value, input logic [3:0] exponent);
    logic signed [24:0] widened;
    widened = {value, 8'd0};
    return widened >>> (4'd15 - exponent);
  endfunction

  // rnd(r, L) = ((2 r >>> L) + 1) >>> 1
  function automatic logic signed [23:0] rounded_share(input logic signed [23:0] value, input logic [3:0] shift);
    logic signed [24:0] doubled;
    logic signed [24:0] shifted;
    logic signed [25:0] incremented;
    doubled = {value, 1'b0};
    shifted = doubled >>> shift;
    incremented = 26'(shifted) + 26'sd1;
    return 24'(incremented >>> 1);
  endfunction

  function automatic logic signed [25:0] signed_term(input logic signed [24:0] value, input logic enable, input logic negate);
    if (!enable) begin
      return '0;
    end
    return negate ? -26'(value) : 26'(value);
  endfunction

  // r_re -= s_re shift(c_re) - s_im shift(c_im), r_im -= s_re shift(c_im) + s_im shift(c_re)
  logic signed [25:0] next_re_first;
  logic signed [25:0] next_re_second;
  logic signed [25:0] next_im_first;
  logic signed [25:0] next_im_second;

  always_comb begin
    next_re_first = '0;
    next_re_second = '0;
    next_im_first = '0;
    next_im_second = '0;
    if (forget) begin
      next_re_first = -26'(rounded_share(entry_re, lambda_shift));
      next_im_first = -26'(rounded_share(entry_im, lambda_shift));
    end else if (column) begin
      next_re_first = signed_term(scale(column_re, step_re_exponent), step_re_valid, !step_re_negative);
      next_re_second = signed_term(scale(column_im, step_im_exponent), step_im_valid, step_im_negative);
      next_im_first = signed_term(scale(column_im, step_re_exponent), step_re_valid, !step_re_negative);
      next_im_second = signed_term(scale(column_re, step_im_exponent), step_im_valid, !step_im_negative);
    end
  end

  // first stage
  logic signed [23:0] held_re;
  logic signed [23:0] held_im;
  logic signed [25:0] first_re;
  logic signed [25:0] second_re;
  logic signed [25:0] first_im;
  logic signed [25:0] second_im;
  logic               add_term;

  always_ff @(posedge clk) begin
    held_re <= entry_re;
    held_im <= entry_im;
    first_re <= next_re_first;
    second_re <= next_re_second;
    first_im <= next_im_first;
    second_im <= next_im_second;
    add_term <= forget;
  end

  // second stage
  logic signed [25:0] third_re;
  logic signed [25:0] third_im;
  logic signed [27:0] sum_re;
  logic signed [27:0] sum_im;

  assign third_re = add_term ? 26'(signed'(term[35:18])) : second_re;
  assign third_im = add_term ? 26'(signed'(term[17:0])) : second_im;
  assign sum_re = 28'(held_re) + 28'(first_re) + 28'(third_re);
  assign sum_im = 28'(held_im) + 28'(first_im) + 28'(third_im);

  function automatic logic [23:0] saturate24(input logic signed [27:0] value);
    if (value > 28'sd8388607) begin
      return 24'h7FFFFF;
    end else if (value < -28'sd8388608) begin
      return 24'h800000;
    end
    return value[23:0];
  endfunction

  always_ff @(posedge clk) begin
    result <= {saturate24(sum_re), saturate24(sum_im)};
  end

endmodule
