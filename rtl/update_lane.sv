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

  // first stage: shifts and the signs of the terms, as inverted values and carries
  // shift(v, t - 7) is (v * 2^9 >>> (15 - t)) >>> 1, and the forgetting term
  // rnd(r, L) is (h >>> 1) + h[0] with h = 2 r >>> L, so one shifter serves both
  logic signed [24:0] shared_re_in;
  logic signed [24:0] shared_im_in;
  logic [3:0]         shared_amount;
  logic signed [24:0] shared_re_out;
  logic signed [24:0] shared_im_out;
  logic signed [24:0] cross_re_out;
  logic signed [24:0] cross_im_out;

  assign shared_re_in = forget ? {entry[47:24], 1'b0} : {lag[31:16], 9'd0};
  assign shared_im_in = forget ? {entry[23:0], 1'b0} : {lag[15:0], 9'd0};
  assign shared_amount = forget ? lambda_shift : ~step_re_exponent;
  assign shared_re_out = shared_re_in >>> shared_amount;
  assign shared_im_out = shared_im_in >>> shared_amount;
  assign cross_re_out = signed'({lag[31:16], 9'd0}) >>> ~step_im_exponent;
  assign cross_im_out = signed'({lag[15:0], 9'd0}) >>> ~step_im_exponent;

  function automatic logic [25:0] signed_operand(input logic signed [24:0] shifted, input logic enable, input logic invert);
    logic [25:0] widened;
    widened = 26'(shifted >>> 1);
    if (!enable) begin
      return '0;
    end
    return invert ? ~widened : widened;
  endfunction

  // Re r -= s_re P - s_im sigma Q, Im r -= s_re sigma U + s_im V
  logic negate_re_first;
  logic negate_re_second;
  logic negate_im_first;
  logic negate_im_second;

  assign negate_re_first = forget || (step_re_valid && !step_re_negative);
  assign negate_re_second = step_im_valid && (step_im_negative ^ conjugate);
  assign negate_im_first = forget || (step_re_valid && !(step_re_negative ^ conjugate));
  assign negate_im_second = step_im_valid && !step_im_negative;

  logic enable_first;
  logic enable_re_second;

  assign enable_first = forget || (column && step_re_valid);
  assign enable_re_second = column && step_im_valid;

  logic [23:0] held_re;
  logic [23:0] held_im;
  logic [25:0] first_re;
  logic [25:0] second_re;
  logic [25:0] first_im;
  logic [25:0] second_im;
  logic        carry_re_first;
  logic        carry_re_second;
  logic        carry_im_first;
  logic        carry_im_second;
  logic        add_term;

  // the forgetting carry !h[0] completes -rnd(r, L) = ~(h >>> 1) + !h[0]
  always_ff @(posedge clk) begin
    held_re <= entry[47:24];
    held_im <= entry[23:0];
    first_re <= signed_operand(shared_re_out, enable_first, negate_re_first);
    first_im <= signed_operand(shared_im_out, enable_first, negate_im_first);
    second_re <= signed_operand(cross_im_out, enable_re_second, negate_re_second);
    second_im <= signed_operand(cross_re_out, enable_re_second, negate_im_second);
    carry_re_first <= forget ? !shared_re_out[0] : enable_first && negate_re_first;
    carry_im_first <= forget ? !shared_im_out[0] : enable_first && negate_im_first;
    carry_re_second <= enable_re_second && negate_re_second;
    carry_im_second <= enable_re_second && negate_im_second;
    add_term <= forget;
  end

  // second stage
  logic [25:0]        third_re;
  logic [25:0]        third_im;
  logic signed [27:0] sum_re;
  logic signed [27:0] sum_im;

  assign third_re = add_term ? 26'(signed'(term[35:18])) : second_re;
  assign third_im = add_term ? 26'(signed'(term[17:0])) : second_im;
  assign sum_re = 28'(signed'(held_re)) + 28'(signed'(first_re)) + 28'(signed'(third_re))
                  + 28'(carry_re_first) + 28'(carry_re_second && !add_term);
  assign sum_im = 28'(signed'(held_im)) + 28'(signed'(first_im)) + 28'(signed'(third_im))
                  + 28'(carry_im_first) + 28'(carry_im_second && !add_term);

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
