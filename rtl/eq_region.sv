module eq_region (
  input  logic                   clk,
  input  logic                   rst_n,
  // the region reads rate, eq_mu_shift, eq_adapt_en and out_residual only
  /* verilator lint_off UNUSEDSIGNAL */
  input  garonne_pkg::settings_t settings,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   clear,
  output logic                   clear_done,
  input  logic                   res_write,
  input  logic [2:0]             res_index,
  input  logic [31:0]            res_data,
  input  logic                   start,
  output logic                   busy,
  output logic                   out_valid,
  output logic [31:0]            out_data
);

  localparam logic [7:0]  LAST_ADDRESS   = 8'hff;
  localparam logic [3:0]  READOUT_WORDS  = 4'd8;
  localparam logic [3:0]  READOUT_CYCLES = 4'd9;
  localparam logic [31:0] CENTRE_TAP     = {16'd2048, 16'd0};

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    READOUT,
    RESAMPLE,
    EQUALIZE
  } state_t;

  state_t      state;
  state_t      next_state;
  logic [7:0]  counter;
  logic [1:0]  history_pointer;
  logic        parity;

  // residual words, registered before they are written into the history
  logic        residual_write;
  logic [2:0]  residual_index;
  logic [31:0] residual_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_write <= 1'b0;
    end else begin
      residual_write <= res_write;
    end
  end

  always_ff @(posedge clk) begin
    if (res_write) begin
      residual_index <= res_index;
      residual_data  <= res_data;
    end
  end

  // resampler and equalizer
  logic        resampler_start;
  logic        resampler_resume;
  logic        sample_ready;
  logic        resampler_done;
  logic [2:0]  delay_pointer;
  logic        resampler_enable;
  logic        resampler_write;
  logic [7:0]  resampler_address;
  logic [31:0] resampler_wdata;
  logic        equalizer_start;
  logic        equalizer_done;
  logic        symbol_valid;
  logic [31:0] symbol;
  logic        equalizer_enable;
  logic        equalizer_write;
  logic [7:0]  equalizer_address;
  logic [31:0] equalizer_wdata;
  logic [31:0] memory_rdata;

  assign resampler_start  = (state == IDLE) && start && !clear && !settings.out_residual;
  assign resampler_resume = ((state == RESAMPLE) && sample_ready && !parity) ||
                            ((state == EQUALIZE) && equalizer_done);
  assign equalizer_start  = (state == RESAMPLE) && sample_ready && parity;

  resampler u_resampler (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear),
    .rate            (settings.rate),
    .history_pointer (history_pointer),
    .start           (resampler_start),
    .resume          (resampler_resume),
    .sample_ready    (sample_ready),
    .done            (resampler_done),
    .delay_pointer   (delay_pointer),
    .memory_enable   (resampler_enable),
    .memory_write    (resampler_write),
    .memory_address  (resampler_address),
    .memory_wdata    (resampler_wdata),
    .memory_rdata    (memory_rdata)
  );

  equalizer u_equalizer (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .adapt_enable   (settings.eq_adapt_en),
    .mu_shift       (settings.eq_mu_shift),
    .delay_pointer  (delay_pointer),
    .start          (equalizer_start),
    .done           (equalizer_done),
    .symbol_valid   (symbol_valid),
    .symbol         (symbol),
    .memory_enable  (equalizer_enable),
    .memory_write   (equalizer_write),
    .memory_address (equalizer_address),
    .memory_wdata   (equalizer_wdata),
    .memory_rdata   (memory_rdata)
  );

  // sequence of one sample set
  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (clear) begin
          next_state = CLEAR;
        end else if (start && settings.out_residual) begin
          next_state = READOUT;
        end else if (start) begin
          next_state = RESAMPLE;
        end
      end
      CLEAR: begin
        if (counter == LAST_ADDRESS) begin
          next_state = IDLE;
        end
      end
      READOUT: begin
        if (counter[3:0] == READOUT_CYCLES) begin
          next_state = IDLE;
        end
      end
      RESAMPLE: begin
        if (resampler_done) begin
          next_state = IDLE;
        end else if (equalizer_start) begin
          next_state = EQUALIZE;
        end
      end
      EQUALIZE: begin
        if (equalizer_done) begin
          next_state = RESAMPLE;
        end
      end
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  logic set_done;

  assign set_done = ((state == READOUT) || (state == RESAMPLE)) && (next_state == IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      busy            <= 1'b0;
      clear_done      <= 1'b0;
      counter         <= '0;
      history_pointer <= '0;
      parity          <= 1'b0;
    end else begin
      state <= next_state;
      busy  <= next_state != IDLE;
      if (state == IDLE) begin
        counter <= '0;
      end else begin
        counter <= counter + 8'd1;
      end
      if ((state == IDLE) && clear) begin
        history_pointer <= '0;
        parity          <= 1'b0;
      end
      if ((state == CLEAR) && (next_state == IDLE)) begin
        clear_done <= 1'b1;
      end
      if (set_done) begin
        history_pointer <= history_pointer + 2'd1;
      end
      if (sample_ready && (state == RESAMPLE)) begin
        parity <= !parity;
      end
    end
  end

  // u_eqs port, one owner per state
  logic        readout_read;
  logic [1:0]  readout_pipe;
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [31:0] memory_wdata;
  logic [31:0] clear_wdata;

  assign readout_read = (state == READOUT) && (counter[3:0] < READOUT_WORDS);
  assign clear_wdata  = ((counter[7:6] == 2'b00) && (counter[2:0] == 3'd3)) ? CENTRE_TAP : '0;

  always_comb begin
    case (state)
      CLEAR: begin
        memory_enable  = 1'b1;
        memory_write   = 1'b1;
        memory_address = counter;
        memory_wdata   = clear_wdata;
      end
      READOUT: begin
        memory_enable  = readout_read;
        memory_write   = 1'b0;
        memory_address = {3'b101, counter[2:0], history_pointer};
        memory_wdata   = residual_data;
      end
      RESAMPLE: begin
        memory_enable  = resampler_enable;
        memory_write   = resampler_write;
        memory_address = resampler_address;
        memory_wdata   = resampler_wdata;
      end
      EQUALIZE: begin
        memory_enable  = equalizer_enable;
        memory_write   = equalizer_write;
        memory_address = equalizer_address;
        memory_wdata   = equalizer_wdata;
      end
      default: begin
        memory_enable  = residual_write;
        memory_write   = 1'b1;
        memory_address = {3'b101, residual_index, history_pointer};
        memory_wdata   = residual_data;
      end
    endcase
  end

  sram_256x32 u_eqs (
    .clk    (clk),
    .enable (memory_enable),
    .write  (memory_write),
    .addr   (memory_address),
    .wdata  (memory_wdata),
    .mask   ('1),
    .rdata  (memory_rdata)
  );

  // output words, straight from the u_eqs read register or the symbol register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_pipe <= '0;
    end else begin
      readout_pipe <= {readout_pipe[0], readout_read};
    end
  end

  assign out_valid = readout_pipe[1] || symbol_valid;
  assign out_data  = readout_pipe[1] ? memory_rdata : symbol;

  // rules
  start_when_idle: assert property (@(posedge clk)
    start |-> !busy && (state == IDLE))
    else $error("start while the region is busy");

  clear_when_idle: assert property (@(posedge clk)
    clear |-> !busy && !start && !res_write)
    else $error("clear during other work");

  residual_when_idle: assert property (@(posedge clk)
    res_write |-> !busy && !start)
    else $error("residual written while the region is busy or starting");

  residual_write_idle: assert property (@(posedge clk)
    residual_write |-> state == IDLE)
    else $error("residual word lost: u_eqs taken by another owner");

  output_while_busy: assert property (@(posedge clk)
    out_valid |-> busy)
    else $error("output word outside busy");

endmodule
