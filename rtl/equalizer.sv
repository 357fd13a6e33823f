module equalizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        adapt_enable,
  input  logic [3:0]  mu_shift,
  input  logic [2:0]  delay_pointer,
  input  logic        start,
  output logic        done,
  output logic        symbol_valid,
  output logic [31:0] symbol,
  output logic        memory_enable,
  output logic        memory_write,
  output logic [7:0]  memory_address,
  output logic [31:0] memory_wdata,
  input  logic [31:0] memory_rdata
);

  localparam logic signed [15:0] AMPLITUDE = 16'sd8192;
  localparam logic [6:0] LAST_TAP          = 7'd79;
  localparam logic [6:0] LAST_WRITE_SLOT   = 7'd81;
  localparam logic [2:0] UPDATE_GAP        = 3'd4;
  localparam logic [2:0] FINISH_CYCLES     = 3'd5;

  typedef enum logic [1:0] {
    IDLE,
    FILTER,
    FINISH,
    UPDATE
  } state_t;

  state_t     state;
  logic [6:0] tap;
  logic [1:0] slot;
  logic [2:0] gap;

  // products 0 to 63 are feedforward taps, 64 to 79 feedback taps
  logic feedforward_tap;
  logic last_update_slot;

  assign feedforward_tap  = !tap[6];
  assign last_update_slot = (tap == LAST_WRITE_SLOT) && (slot == 2'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      tap   <= '0;
      slot  <= '0;
      gap   <= '0;
    end else if (clear) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            tap   <= '0;
            slot  <= '0;
            state <= FILTER;
          end
        end
        FILTER: begin
          slot <= {1'b0, !slot[0]};
          if (slot[0]) begin
            tap <= tap + 7'd1;
            if (tap == LAST_TAP) begin
              gap   <= '0;
              state <= FINISH;
            end
          end
        end
        FINISH: begin
          gap <= gap + 3'd1;
          if (adapt_enable && (gap == UPDATE_GAP)) begin
            tap   <= '0;
            slot  <= '0;
            state <= UPDATE;
          end else if (gap == FINISH_CYCLES) begin
            state <= IDLE;
          end
        end
        UPDATE: begin
          if (slot == 2'd2) begin
            slot <= '0;
            tap  <= tap + 7'd1;
          end else begin
            slot <= slot + 2'd1;
          end
          if (last_update_slot) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // memory requests
  logic       operand_read;
  logic       coefficient_read;
  logic       coefficient_write;
  logic [6:0] written_tap;
  logic [7:0] operand_address;
  logic [7:0] coefficient_address;
  logic [7:0] written_address;
  logic [2:0] delay_slot;

  assign operand_read      = feedforward_tap && (state == FILTER || state == UPDATE) && (slot == 2'd0);
  assign coefficient_read  = ((state == FILTER) && (slot == 2'd1)) ||
                             ((state == UPDATE) && (slot == 2'd2) && (tap <= LAST_TAP));
  assign coefficient_write = (state == UPDATE) && (slot == 2'd1) && (tap >= 7'd2);
  assign written_tap       = tap - 7'd2;
  assign delay_slot        = delay_pointer - tap[2:0];

  function automatic logic [7:0] coefficient_location(input logic [6:0] index);
    if (index[6]) begin
      return {4'b1000, index[3:0]};
    end
    return {2'b00, index[5:0]};
  endfunction

  assign operand_address     = {2'b01, tap[5:3], delay_slot};
  assign coefficient_address = coefficient_location(tap);
  assign written_address     = coefficient_location(written_tap);

  assign memory_enable = operand_read || coefficient_read || coefficient_write;
  assign memory_write  = coefficient_write;

  always_comb begin
    if (coefficient_write) begin
      memory_address = written_address;
    end else if (operand_read) begin
      memory_address = operand_address;
    end else begin
      memory_address = coefficient_address;
    end
  end

  // issue pipelines, index k set k + 1 cycles after the issue
  logic       operand_issue;
  logic       filter_coefficient_issue;
  logic       update_coefficient_issue;
  logic [1:0] filter_operand_pipe;
  logic [1:0] update_operand_pipe;
  logic [1:0] feedforward_pipe;
  logic [1:0] filter_coefficient_pipe;
  logic [1:0] update_coefficient_pipe;
  logic [6:0] last_pipe;

  assign operand_issue            = (state == FILTER || state == UPDATE) && (slot == 2'd0) && (tap <= LAST_TAP);
  assign filter_coefficient_issue = (state == FILTER) && (slot == 2'd1);
  assign update_coefficient_issue = (state == UPDATE) && (slot == 2'd2) && (tap <= LAST_TAP);

  // datapath stages, each product taking a real and then an imaginary cycle
  logic filter_product_real;
  logic filter_product_imag;
  logic update_product_real;
  logic update_product_imag;
  logic product_imag;
  logic filter_sum_real;
  logic filter_sum_imag;
  logic update_sum_real;
  logic update_sum_imag;
  logic accumulate_real;
  logic accumulate_imag;
  logic delta_real;
  logic delta_imag;
  logic write_real;
  logic write_imag;

  assign filter_product_real = filter_coefficient_pipe[1];
  assign update_product_real = update_operand_pipe[1];
  assign product_imag        = filter_product_imag || update_product_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_operand_pipe     <= '0;
      update_operand_pipe     <= '0;
      feedforward_pipe        <= '0;
      filter_coefficient_pipe <= '0;
      update_coefficient_pipe <= '0;
      last_pipe               <= '0;
      filter_product_imag     <= 1'b0;
      update_product_imag     <= 1'b0;
      filter_sum_real         <= 1'b0;
      filter_sum_imag         <= 1'b0;
      update_sum_real         <= 1'b0;
      update_sum_imag         <= 1'b0;
      accumulate_real         <= 1'b0;
      accumulate_imag         <= 1'b0;
      delta_real              <= 1'b0;
      delta_imag              <= 1'b0;
      write_real              <= 1'b0;
      write_imag              <= 1'b0;
    end else begin
      filter_operand_pipe     <= {filter_operand_pipe[0], operand_issue && (state == FILTER)};
      update_operand_pipe     <= {update_operand_pipe[0], operand_issue && (state == UPDATE)};
      feedforward_pipe        <= {feedforward_pipe[0], feedforward_tap};
      filter_coefficient_pipe <= {filter_coefficient_pipe[0], filter_coefficient_issue};
      update_coefficient_pipe <= {update_coefficient_pipe[0], update_coefficient_issue};
      last_pipe               <= {last_pipe[5:0], filter_coefficient_issue && (tap == LAST_TAP)};
      filter_product_imag     <= filter_product_real;
      update_product_imag     <= update_product_real;
      filter_sum_real         <= filter_product_real;
      filter_sum_imag         <= filter_product_imag;
      update_sum_real         <= update_product_real;
      update_sum_imag         <= update_product_imag;
      accumulate_real         <= filter_sum_real;
      accumulate_imag         <= filter_sum_imag;
      delta_real              <= update_sum_real;
      delta_imag              <= update_sum_imag;
      write_real              <= delta_real;
      write_imag              <= delta_imag;
    end
  end

  // past decision signs, index 0 the most recent
  // each feedback product rotates them by one, so they are back in order after a pass
  logic [15:0] decision_re;
  logic [15:0] decision_im;
  logic        rotate;
  logic        shift_in;
  logic [31:0] negated_decision;

  assign rotate           = (filter_operand_pipe[1] || update_product_real) && !feedforward_pipe[1];
  assign negated_decision = {decision_re[0] ? AMPLITUDE : -AMPLITUDE, decision_im[0] ? AMPLITUDE : -AMPLITUDE};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_re <= '0;
      decision_im <= '0;
    end else if (clear) begin
      decision_re <= '0;
      decision_im <= '0;
    end else if (shift_in) begin
      decision_re <= {decision_re[14:0], symbol[31]};
      decision_im <= {decision_im[14:0], symbol[15]};
    end else if (rotate) begin
      decision_re <= {decision_re[0], decision_re[15:1]};
      decision_im <= {decision_im[0], decision_im[15:1]};
    end
  end

  // operand sources: delay line word or negated decision, coefficient or error
  logic [31:0] error;
  logic [31:0] first;
  logic [31:0] second;
  logic [31:0] hold_operand;
  logic [31:0] hold_coefficient;

  always_comb begin
    if (filter_product_real) begin
      first = memory_rdata;
    end else if (filter_product_imag) begin
      first = hold_coefficient;
    end else begin
      first = error;
    end
  end

  always_comb begin
    if (update_product_real) begin
      second = feedforward_pipe[1] ? memory_rdata : negated_decision;
    end else begin
      second = hold_operand;
    end
  end

  always_ff @(posedge clk) begin
    if (filter_operand_pipe[1]) begin
      hold_operand <= feedforward_pipe[1] ? memory_rdata : negated_decision;
    end else if (update_product_real) begin
      hold_operand <= second;
    end
  end

  always_ff @(posedge clk) begin
    if (filter_product_real || update_coefficient_pipe[1]) begin
      hold_coefficient <= memory_rdata;
    end
  end

  // two multipliers: conj(first) times second, real part then imaginary part
  logic signed [15:0] first_re;
  logic signed [15:0] first_im;
  logic signed [15:0] second_direct;
  logic signed [15:0] second_crossed;
  logic signed [31:0] product_direct;
  logic signed [31:0] product_crossed;

  assign first_re       = first[31:16];
  assign first_im       = first[15:0];
  assign second_direct  = product_imag ? second[15:0] : second[31:16];
  assign second_crossed = product_imag ? second[31:16] : second[15:0];

  always_ff @(posedge clk) begin
    if (filter_product_real || filter_product_imag || update_product_real || update_product_imag) begin
      product_direct  <= 32'(first_re) * 32'(second_direct);
      product_crossed <= 32'(first_im) * 32'(second_crossed);
    end
  end

  logic signed [32:0] sum;
  logic               sum_imag;

  assign sum_imag = filter_sum_imag || update_sum_imag;

  always_ff @(posedge clk) begin
    if (filter_sum_real || update_sum_real) begin
      sum <= 33'(product_direct) + 33'(product_crossed);
    end else if (sum_imag) begin
      sum <= 33'(product_direct) - 33'(product_crossed);
    end
  end

  // filter accumulator
  logic signed [39:0] accumulator_re;
  logic signed [39:0] accumulator_im;
  logic signed [39:0] accumulated;

  assign accumulated = (accumulate_imag ? accumulator_im : accumulator_re) + 40'(sum);

  always_ff @(posedge clk) begin
    if (start) begin
      accumulator_re <= '0;
      accumulator_im <= '0;
    end else if (accumulate_real) begin
      accumulator_re <= accumulated;
    end else if (accumulate_imag) begin
      accumulator_im <= accumulated;
    end
  end

  // soft symbol, decision and error
  function automatic logic signed [15:0] saturate(input logic signed [25:0] value);
    if (value > 26'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -26'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  logic signed [25:0] soft_re;
  logic signed [25:0] soft_im;
  logic               symbol_load;
  logic               error_load;

  assign soft_re     = 26'(accumulator_re >>> 14) + 26'(accumulator_re[13]);
  assign soft_im     = 26'(accumulator_im >>> 14) + 26'(accumulator_im[13]);
  assign symbol_load = last_pipe[5];
  assign error_load  = last_pipe[6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_valid <= 1'b0;
    end else begin
      symbol_valid <= symbol_load;
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_load) begin
      symbol <= {saturate(soft_re), saturate(soft_im)};
    end
  end

  logic signed [15:0] symbol_re;
  logic signed [15:0] symbol_im;
  logic signed [15:0] decision_value_re;
  logic signed [15:0] decision_value_im;
  logic signed [25:0] error_re;
  logic signed [25:0] error_im;

  assign symbol_re         = symbol[31:16];
  assign symbol_im         = symbol[15:0];
  assign decision_value_re = symbol_re[15] ? -AMPLITUDE : AMPLITUDE;
  assign decision_value_im = symbol_im[15] ? -AMPLITUDE : AMPLITUDE;
  assign error_re          = 26'(decision_value_re) - 26'(symbol_re);
  assign error_im          = 26'(decision_value_im) - 26'(symbol_im);

  always_ff @(posedge clk) begin
    if (error_load) begin
      error <= {saturate(error_re), saturate(error_im)};
    end
  end

  // lms step, round half up by 16 + mu_shift bits with the rounding bit as carry
  logic [5:0]         step_shift;
  logic [5:0]         rounding_bit;
  logic signed [16:0] delta;

  assign step_shift   = 6'd16 + 6'(mu_shift);
  assign rounding_bit = 6'd15 + 6'(mu_shift);

  always_ff @(posedge clk) begin
    if (delta_real || delta_imag) begin
      delta <= 17'(sum >>> step_shift) + 17'(sum[rounding_bit]);
    end
  end

  logic signed [15:0] coefficient;
  logic signed [15:0] updated;

  assign coefficient = write_imag ? hold_coefficient[15:0] : hold_coefficient[31:16];
  assign updated     = saturate(26'(coefficient) + 26'(delta));

  always_ff @(posedge clk) begin
    if (write_real) begin
      memory_wdata[31:16] <= updated;
    end
    if (write_imag) begin
      memory_wdata[15:0] <= updated;
    end
  end

  // symbol done: the decision enters the feedback history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= last_update_slot || ((state == FINISH) && (gap == FINISH_CYCLES));
    end
  end

  assign shift_in = done;

  // rules
  start_when_idle: assert property (@(posedge clk)
    start |-> state == IDLE)
    else $error("equalizer started while running");

endmodule
