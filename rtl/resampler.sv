module resampler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [23:0] rate,
  input  logic [1:0]  history_pointer,
  input  logic        start,
  input  logic        resume,
  output logic        sample_ready,
  output logic        done,
  output logic [2:0]  delay_pointer,
  output logic        memory_enable,
  output logic        memory_write,
  output logic [7:0]  memory_address,
  output logic [31:0] memory_wdata,
  input  logic [31:0] memory_rdata
);

  localparam logic [15:0] DIVIDE_BY_SIX = 16'd21845;
  localparam logic [6:0]  LAST_CYCLE    = 7'd77;

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    RUN,
    WAIT
  } state_t;

  state_t      state;
  logic [25:0] phase;
  logic [14:0] mu;
  logic [6:0]  cycle;
  logic [2:0]  write_pointer;

  // window w = cycle[6:3] reads channel w, computes channel w - 1 and writes channel w - 2
  logic [3:0] window;
  logic [2:0] offset;
  logic       reading_window;
  logic       computing_window;
  logic       writing_window;

  assign window           = cycle[6:3];
  assign offset           = cycle[2:0];
  assign reading_window   = (state == RUN) && (window <= 4'd7);
  assign computing_window = (state == RUN) && (window >= 4'd1) && (window <= 4'd8);
  assign writing_window   = (state == RUN) && (window >= 4'd2);

  // control
  logic [25:0] step;

  assign step = 26'h100_0000 + {{2{rate[23]}}, rate};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      phase         <= '0;
      mu            <= '0;
      cycle         <= '0;
      delay_pointer <= '0;
      sample_ready  <= 1'b0;
      done          <= 1'b0;
    end else begin
      sample_ready <= 1'b0;
      done         <= 1'b0;
      if (clear) begin
        state         <= IDLE;
        phase         <= '0;
        delay_pointer <= '0;
      end else begin
        case (state)
          IDLE: begin
            if (start) begin
              state <= CHECK;
            end
          end
          CHECK: begin
            if (phase[25:24] == 2'd0) begin
              mu    <= phase[23:9];
              cycle <= '0;
              state <= RUN;
            end else begin
              phase[25:24] <= phase[25:24] - 2'd1;
              done         <= 1'b1;
              state        <= IDLE;
            end
          end
          RUN: begin
            cycle <= cycle + 7'd1;
            if (cycle == LAST_CYCLE) begin
              phase         <= phase + step;
              delay_pointer <= write_pointer;
              sample_ready  <= 1'b1;
              state         <= WAIT;
            end
          end
          WAIT: begin
            if (resume) begin
              state <= CHECK;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  assign write_pointer = delay_pointer + 3'd1;

  // memory requests: history reads at offsets 1 to 4, delay line write at offset 5
  logic       read_request;
  logic       write_request;
  logic [1:0] history_slot;
  logic [2:0] write_channel;

  assign read_request  = reading_window && (offset >= 3'd1) && (offset <= 3'd4);
  assign write_request = writing_window && (offset == 3'd5);
  assign history_slot  = history_pointer + offset[1:0];
  assign write_channel = window[2:0] - 3'd2;

  assign memory_enable = read_request || write_request;
  assign memory_write  = write_request;

  always_comb begin
    if (write_request) begin
      memory_address = {2'b01, write_channel, write_pointer};
    end else begin
      memory_address = {3'b101, window[2:0], history_slot};
    end
  end

  // history samples of the channel being read
  logic [31:0] x0;
  logic [31:0] x1;
  logic [31:0] x2;
  logic [31:0] x3;

  always_ff @(posedge clk) begin
    if (reading_window) begin
      case (offset)
        3'd3: x0 <= memory_rdata;
        3'd4: x1 <= memory_rdata;
        3'd5: x2 <= memory_rdata;
        3'd6: x3 <= memory_rdata;
        default: ;
      endcase
    end
  end

  // polynomial coefficients, six times scaled, real parts at offset 7 and imaginary parts at offset 0
  logic               real_part;
  logic signed [15:0] s0;
  logic signed [15:0] s1;
  logic signed [15:0] s2;
  logic signed [15:0] s3;

  assign real_part = offset == 3'd7;
  assign s0        = real_part ? x0[31:16] : x0[15:0];
  assign s1        = real_part ? x1[31:16] : x1[15:0];
  assign s2        = real_part ? x2[31:16] : x2[15:0];
  assign s3        = real_part ? x3[31:16] : x3[15:0];

  logic signed [18:0] outer;
  logic signed [18:0] inner;
  logic signed [19:0] pair;
  logic signed [19:0] twice_s1;
  logic signed [19:0] twice_s2;
  logic signed [18:0] cubic;
  logic signed [19:0] quadratic;
  logic signed [19:0] linear;

  assign outer     = 19'(s3) - 19'(s0);
  assign inner     = 19'(s1) - 19'(s2);
  assign pair      = 20'(s0) + 20'(s2);
  assign twice_s1  = 20'(s1) <<< 1;
  assign twice_s2  = 20'(s2) <<< 1;
  assign cubic     = outer + (inner <<< 1) + inner;
  assign quadratic = (pair <<< 1) + pair - (twice_s1 <<< 1) - twice_s1;
  assign linear    = (twice_s2 <<< 1) + twice_s2 - (20'(s0) <<< 1) - twice_s1 - 20'(s1) - 20'(s3);

  logic signed [18:0] a3_re;
  logic signed [18:0] a3_im;
  logic signed [19:0] a2_re;
  logic signed [19:0] a2_im;
  logic signed [19:0] a1_re;
  logic signed [19:0] a1_im;
  logic signed [15:0] node_re;
  logic signed [15:0] node_im;

  always_ff @(posedge clk) begin
    if (reading_window && real_part) begin
      a3_re   <= cubic;
      a2_re   <= quadratic;
      a1_re   <= linear;
      node_re <= s1;
    end
    if (computing_window && (offset == 3'd0)) begin
      a3_im   <= cubic;
      a2_im   <= quadratic;
      a1_im   <= linear;
      node_im <= s1;
    end
  end

  // horner multiply, real and imaginary parts on alternate cycles
  logic signed [19:0] horner;
  logic signed [19:0] multiplicand;
  logic signed [15:0] multiplier;
  logic signed [34:0] product;

  always_comb begin
    case (offset)
      3'd0: multiplicand = 20'(a3_re);
      3'd1: multiplicand = 20'(a3_im);
      default: multiplicand = horner;
    endcase
  end

  assign multiplier = (offset >= 3'd6) ? DIVIDE_BY_SIX : {1'b0, mu};

  always_ff @(posedge clk) begin
    if (computing_window) begin
      product <= 35'(multiplicand) * 35'(multiplier);
    end
  end

  // horner add, round half up by 15 bits with the rounding bit as carry
  logic signed [19:0] addend;
  logic signed [20:0] rounded;
  logic signed [20:0] horner_sum;

  always_comb begin
    case (offset)
      3'd1: addend = a2_re;
      3'd2: addend = a2_im;
      3'd3: addend = a1_re;
      3'd4: addend = a1_im;
      default: addend = '0;
    endcase
  end

  assign rounded    = 21'(product >>> 15) + 21'(product[14]);
  assign horner_sum = 21'(addend) + rounded;

  always_ff @(posedge clk) begin
    if (computing_window && (offset != 3'd0) && (offset != 3'd7)) begin
      horner <= horner_sum[19:0];
    end
  end

  // divide by six, add the node sample, saturate
  logic signed [17:0] fraction;
  logic signed [15:0] node;
  logic signed [18:0] interpolated;
  logic signed [15:0] saturated;
  logic               finish_re;
  logic               finish_im;

  assign finish_re    = computing_window && (offset == 3'd7);
  assign finish_im    = writing_window && (offset == 3'd0);
  assign fraction     = 18'(product >>> 17) + 18'(product[16]);
  assign node         = finish_im ? node_im : node_re;
  assign interpolated = 19'(node) + 19'(fraction);

  always_comb begin
    if (interpolated > 19'sd32767) begin
      saturated = 16'sh7fff;
    end else if (interpolated < -19'sd32768) begin
      saturated = 16'sh8000;
    end else begin
      saturated = interpolated[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (finish_re) begin
      memory_wdata[31:16] <= saturated;
    end
    if (finish_im) begin
      memory_wdata[15:0] <= saturated;
    end
  end

  // rules
  horner_range: assert property (@(posedge clk)
    computing_window && (offset >= 3'd1) && (offset <= 3'd6) |-> horner_sum[20] == horner_sum[19])
    else $error("horner sum exceeds 20 bits");

  start_when_idle: assert property (@(posedge clk)
    start |-> state == IDLE)
    else $error("resampler started while running");

endmodule
