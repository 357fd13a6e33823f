module sequencer
  import garonne_pkg::*;
#(
  parameter int MAC_LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         adapt_en,
  input  logic [1:0]   nu,
  input  logic [3:0]   step_exp,
  input  logic [3:0]   step_bits,
  input  logic [15:0]  lag_floor,
  input  logic         settings_load,
  output logic         boundary,

  // sample FIFO
  input  logic         fifo_valid,
  input  logic [35:0]  fifo_data,
  input  logic         fifo_cleared,
  output logic         fifo_take,

  // working registers, channel c at bits 32c
  output logic         take,
  output logic [287:0] staged,

  // datapath state
  input  logic [15:0]  lag0,
  input  logic [7:0]   coordinate,
  input  logic [7:0]   coordinate_0,
  input  logic [7:0]   coordinate_1,

  // region gates
  output logic         gate_filter_en,
  output logic         gate_update_en,
  output logic         gate_equalizer_en,

  // u_ref command
  output logic         ref_enable,
  output logic         ref_write,
  output logic [7:0]   ref_addr,
  output logic         ref_clear,

  // u_tap0 and u_tap1 command; a tap write keeps the address of its read
  output logic [1:0]   tap_enable,
  output logic         tap_write,
  output logic         tap_address_load,
  output logic [8:0]   tap0_addr,
  output logic [8:0]   tap1_addr,
  output logic         tap_clear,

  // u_res0 to u_res5 command
  output logic         res_read,
  output logic [8:0]   res_read_addr,
  output logic         res_write,
  output logic [8:0]   res_write_addr,
  output logic [3:0]   res_write_lanes,
  output logic         res_track,
  output logic         res_clear,

  // reference pass datapath
  output logic         history_start,
  output logic         history_shift,
  output logic         lag_update,

  // MAC lanes
  output logic [MAC_LANES-1:0] mac_load,
  output logic         mac_first,
  output logic         mac_lag,
  output logic         mac_correlation,
  output logic [1:0]   mac_select,
  output logic         error_write,
  output logic [1:0]   error_round,

  // update lanes and DCD control
  output logic [3:0]   lane_forget,
  output logic         lane_column,
  output logic         lane_conjugate,
  output logic         fetch,
  output logic         fetch_group,
  output logic         fetched,

  // equalizer region
  input  logic         eq_busy,
  input  logic         eq_clear_done,
  output logic         eq_clear,
  output logic         eq_res_write,
  output logic [2:0]   eq_res_index,
  output logic         eq_start,

  // status
  output logic [15:0]  sets,
  output logic [15:0]  dropped_sets,
  output logic [12:0]  cycles_last,
  output logic [12:0]  cycles_max,
  output logic         clear_done
);

  localparam int ROUNDS = (HYDROPHONES + MAC_LANES - 1) / MAC_LANES;

  // the last write of a pass, and the tracker after it, end within this many cycles of its last row
  localparam int DRAIN_CYCLES = 6;

  // set framing
  logic [3:0] channel;
  logic [3:0] expected;
  logic       discarding;
  logic       staging_full;
  logic       reading;
  logic       stray;
  logic       restart;

  assign channel = fifo_data[35:32];
  assign fifo_take = reading && fifo_valid && !staging_full;
  assign restart = !discarding && channel == 4'd0 && expected != 4'd0;
  assign stray = !discarding && channel != expected && channel != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected <= '0;
      discarding <= 1'b0;
      staging_full <= 1'b0;
      dropped_sets <= '0;
    end else begin
      if (take) begin
        staging_full <= 1'b0;
      end
      if (fifo_cleared) begin
        expected <= '0;
        discarding <= 1'b0;
        if (expected != 4'd0 && dropped_sets != 16'hFFFF) begin
          dropped_sets <= dropped_sets + 16'd1;
        end
      end else if (fifo_take) begin
        if ((restart || stray) && dropped_sets != 16'hFFFF) begin
          dropped_sets <= dropped_sets + 16'd1;
        end
        if (stray) begin
          expected <= '0;
          discarding <= 1'b1;
        end else if (channel == 4'd0) begin
          expected <= 4'd1;
          discarding <= 1'b0;
        end else if (!discarding && channel == 4'd8) begin
          expected <= '0;
          staging_full <= 1'b1;
        end else if (!discarding) begin
          expected <= expected + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (fifo_take && channel == 4'(c) && (c == 0 || (!discarding && channel == expected))) begin
        staged[32*c +: 32] <= fifo_data[31:0];
      end
    end
  end

  // pass schedule
  typedef enum logic [3:0] {
    OPEN,
    CLEAR,
    CLEAR_TAIL,
    WAIT_SETTINGS,
    IDLE,
    TAKE,
    REFERENCE,
    FIR,
    CORRELATION,
    UPDATE,
    DRAIN,
    HANDOFF_WAIT,
    HANDOFF,
    START,
    START_HOLD
  } state_t;

  state_t     state;
  state_t     next_state;
  logic [9:0] count;
  logic [9:0] next_count;
  logic [2:0] pass;
  logic [2:0] next_pass;
  logic [2:0] updates;
  logic [4:0] candidates;
  logic [9:0] update_length;
  logic       adapt;

  // updates per group and the step search length of this set
  assign adapt = adapt_en && step_bits != 4'd0 && !lag0[15] && lag0 >= lag_floor;
  assign updates = adapt ? {1'b0, nu} : 3'd0;
  assign candidates = (step_bits > step_exp) ? 5'(step_exp) + 5'd1 : 5'(step_bits);
  assign update_length = 10'd257 + 10'(candidates);

  always_comb begin
    next_state = state;
    next_count = count + 10'd1;
    next_pass = pass;
    case (state)
      OPEN: begin
        next_state = CLEAR;
        next_count = '0;
      end
      CLEAR: begin
        if (count == 10'd511) begin
          next_state = CLEAR_TAIL;
        end
      end
      CLEAR_TAIL: begin
        if (count[0] && eq_clear_done) begin
          next_state = WAIT_SETTINGS;
        end
      end
      WAIT_SETTINGS: begin
        if (settings_load) begin
          next_state = IDLE;
        end
      end
      IDLE: begin
        if (staging_full) begin
          next_state = TAKE;
        end
      end
      TAKE: begin
        next_state = REFERENCE;
        next_count = '0;
      end
      REFERENCE: begin
        if (count == 10'd515) begin
          next_state = FIR;
          next_count = '0;
          next_pass = '0;
        end
      end
      FIR: begin
        if (count == 10'd255) begin
          next_count = '0;
          next_pass = pass + 3'd1;
          if (pass == 3'(ROUNDS - 1)) begin
            next_state = CORRELATION;
            next_pass = '0;
          end
        end
      end
      CORRELATION: begin
        if (count == 10'd255 && pass != 3'd3) begin
          next_count = '0;
          next_pass = pass + 3'd1;
        end else if (count == 10'd257) begin
          next_count = '0;
          next_pass = '0;
          next_state = (updates != 3'd0) ? UPDATE : DRAIN;
        end
      end
      UPDATE: begin
        if (count == update_length - 10'd1) begin
          next_count = '0;
          next_pass = pass + 3'd1;
          if (pass == 3'(2 * updates - 3'd1)) begin
            next_state = DRAIN;
          end
        end
      end
      DRAIN: begin
        if (count == 10'(DRAIN_CYCLES - 1)) begin
          next_state = HANDOFF_WAIT;
        end
      end
      HANDOFF_WAIT: begin
        if (!eq_busy) begin
          next_state = HANDOFF;
          next_count = '0;
        end
      end
      HANDOFF: begin
        if (count == 10'd7) begin
          next_state = START;
        end
      end
      START: begin
        next_state = START_HOLD;
      end
      START_HOLD: begin
        next_state = IDLE;
      end
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= OPEN;
      count <= '0;
      pass <= '0;
    end else begin
      state <= next_state;
      count <= (next_state == state) ? next_count : '0;
      pass <= next_pass;
    end
  end

  assign take = state == TAKE;
  assign boundary = (state == IDLE || state == WAIT_SETTINGS) && !eq_busy;

  // pipeline tags, one per issued row, shifted every cycle
  typedef enum logic [2:0] {
    NONE,
    TAG_REFERENCE,
    TAG_FIR,
    TAG_CORRELATION,
    TAG_ROW,
    TAG_FETCH
  } operation_t;

  typedef struct packed {
    operation_t op;
    logic [7:0] k;
    logic [1:0] select;
    logic       last;
  } tag_t;

  tag_t tag [1:6];
  tag_t issue;
  logic [7:0] row_index;

  assign row_index = 8'(count - 10'(candidates) - 10'd1);

  always_comb begin
    issue = '{op: NONE, k: '0, select: '0, last: 1'b0};
    case (state)
      REFERENCE: begin
        if (!count[0] && count <= 10'd510) begin
          issue.op = TAG_REFERENCE;
          issue.k = count[8:1];
        end
      end
      FIR: begin
        issue.op = TAG_FIR;
        issue.k = count[7:0];
        issue.select = pass[1:0];
        issue.last = count == 10'd255;
      end
      CORRELATION: begin
        if (count <= 10'd255) begin
          issue.op = TAG_CORRELATION;
          issue.k = count[7:0];
          issue.select = pass[1:0];
          issue.last = count == 10'd255;
        end
      end
      UPDATE: begin
        if (count == 10'd0) begin
          issue.op = TAG_FETCH;
          issue.select = {1'b0, pass[0]};
        end else if (count > 10'(candidates)) begin
          issue.op = TAG_ROW;
          issue.k = row_index;
          issue.select = {1'b0, pass[0]};
          issue.last = row_index == 8'd255;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i < 7; i++) begin
        tag[i] <= '{op: NONE, k: '0, select: '0, last: 1'b0};
      end
    end else begin
      tag[1] <= issue;
      for (int i = 2; i < 7; i++) begin
        tag[i] <= tag[i-1];
      end
    end
  end

  // memory commands, taken by the region's command registers at the end of the cycle
  logic [7:0] distance;
  logic [7:0] clear_address;
  logic       clearing;
  logic       last_row_read;
  logic       last_row_write;

  assign distance = (issue.k >= coordinate) ? issue.k - coordinate : coordinate - issue.k;
  assign clearing = state == CLEAR;
  assign clear_address = count[7:0];
  assign last_row_read = tag[1].op == TAG_ROW && tag[1].last;
  assign last_row_write = tag[4].op == TAG_ROW && tag[4].last;

  always_comb begin
    ref_enable = 1'b0;
    ref_write = 1'b0;
    ref_addr = issue.k;
    ref_clear = 1'b0;
    if (clearing) begin
      ref_enable = !count[8];
      ref_write = 1'b1;
      ref_addr = clear_address;
      ref_clear = 1'b1;
    end else if (tag[5].op == TAG_REFERENCE) begin
      ref_enable = 1'b1;
      ref_write = 1'b1;
      ref_addr = tag[5].k;
    end else if (issue.op == TAG_ROW) begin
      ref_enable = 1'b1;
      ref_addr = distance;
    end else if (issue.op != NONE && issue.op != TAG_FETCH) begin
      ref_enable = 1'b1;
    end
  end

  // FIR round r gives lane l hydrophone r * MAC_LANES + l, whose taps are in
  // u_tap((h / 2) % 2) at address (h / 4) * 256 + k
  always_comb begin
    tap_enable = '0;
    tap_write = 1'b0;
    tap_address_load = 1'b0;
    tap_clear = 1'b0;
    tap0_addr = {1'b0, issue.k};
    tap1_addr = {1'b0, issue.k};
    if (clearing) begin
      tap_enable = 2'b11;
      tap_write = 1'b1;
      tap_address_load = 1'b1;
      tap0_addr = count[8:0];
      tap1_addr = count[8:0];
      tap_clear = 1'b1;
    end else if (issue.op == TAG_FIR) begin
      tap_address_load = 1'b1;
      for (int l = 0; l < MAC_LANES; l++) begin
        if (int'(issue.select) * MAC_LANES + l < HYDROPHONES) begin
          if (((int'(issue.select) * MAC_LANES + l) / 2) % 2 == 0) begin
            tap_enable[0] = 1'b1;
            tap0_addr[8] = (int'(issue.select) * MAC_LANES + l) / 4 == 1;
          end else begin
            tap_enable[1] = 1'b1;
            tap1_addr[8] = (int'(issue.select) * MAC_LANES + l) / 4 == 1;
          end
        end
      end
    end else if (last_row_read) begin
      tap_enable = 2'b11;
      tap_address_load = 1'b1;
      tap0_addr = {tag[1].select[0], coordinate};
      tap1_addr = {tag[1].select[0], coordinate};
    end else if (last_row_write) begin
      tap_enable = 2'b11;
      tap_write = 1'b1;
    end
  end

  always_comb begin
    res_read = 1'b0;
    res_read_addr = {issue.select[0], issue.k};
    res_write = 1'b0;
    res_write_addr = {tag[4].select[0], tag[4].k};
    res_write_lanes = 4'b1111;
    res_track = 1'b0;
    res_clear = 1'b0;
    if (clearing) begin
      res_write = 1'b1;
      res_write_addr = count[8:0];
      res_clear = 1'b1;
    end else if (tag[4].op == TAG_ROW) begin
      res_write = 1'b1;
      res_track = 1'b1;
    end else if (tag[6].op == TAG_CORRELATION) begin
      res_write = 1'b1;
      res_write_addr = {tag[6].select[1], tag[6].k};
      res_write_lanes = tag[6].select[0] ? 4'b1100 : 4'b0011;
      res_track = tag[6].select[0];
    end
    if (issue.op == TAG_FETCH) begin
      res_read = 1'b1;
      res_read_addr = {issue.select[0], issue.select[0] ? coordinate_1 : coordinate_0};
    end else if (issue.op == TAG_ROW) begin
      res_read = 1'b1;
    end else if (tag[2].op == TAG_CORRELATION) begin
      res_read = 1'b1;
      res_read_addr = {tag[2].select[1], tag[2].k};
    end
  end

  // reference pass datapath
  assign history_start = state == REFERENCE && count == 10'd0;
  assign history_shift = tag[3].op == TAG_REFERENCE;
  assign lag_update = tag[5].op == TAG_REFERENCE;

  // MAC lanes: lag products at the second stage, FIR and correlation at the third
  always_comb begin
    mac_load = '0;
    mac_first = 1'b1;
    mac_lag = 1'b0;
    mac_correlation = 1'b0;
    mac_select = tag[3].select;
    if (tag[2].op == TAG_REFERENCE) begin
      mac_load[0] = 1'b1;
      mac_lag = 1'b1;
    end else if (tag[3].op == TAG_FIR) begin
      mac_first = tag[3].k == 8'd0;
      for (int l = 0; l < MAC_LANES; l++) begin
        mac_load[l] = int'(tag[3].select) * MAC_LANES + l < HYDROPHONES;
      end
    end else if (tag[3].op == TAG_CORRELATION) begin
      mac_load[1:0] = 2'b11;
      mac_correlation = 1'b1;
    end
  end

  assign error_write = tag[6].op == TAG_FIR && tag[6].last;
  assign error_round = tag[6].select;

  // update lanes: DCD rows at the third stage, correlation rows at the fifth
  always_comb begin
    lane_forget = '0;
    if (tag[5].op == TAG_CORRELATION) begin
      lane_forget = tag[5].select[0] ? 4'b1100 : 4'b0011;
    end
  end

  assign lane_column = tag[3].op == TAG_ROW;
  assign lane_conjugate = tag[3].k >= coordinate;
  assign fetch = issue.op == TAG_FETCH;
  assign fetch_group = issue.select[0];
  assign fetched = tag[3].op == TAG_FETCH;

  // region gates, raised one cycle ahead of the region's first edge
  logic filter_next;
  logic update_next;
  logic equalizer_next;

  always_comb begin
    filter_next = 1'b0;
    update_next = 1'b0;
    case (next_state)
      CLEAR, CLEAR_TAIL: begin
        filter_next = state != CLEAR_TAIL;
        update_next = state != CLEAR_TAIL;
      end
      TAKE, REFERENCE, FIR: begin
        filter_next = 1'b1;
      end
      CORRELATION, UPDATE, DRAIN: begin
        filter_next = 1'b1;
        update_next = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign equalizer_next = eq_busy || next_state == HANDOFF || next_state == START || next_state == START_HOLD
                          || (next_state == CLEAR && next_count <= 10'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_filter_en <= 1'b0;
      gate_update_en <= 1'b0;
      gate_equalizer_en <= 1'b0;
    end else begin
      gate_filter_en <= filter_next;
      gate_update_en <= update_next;
      gate_equalizer_en <= equalizer_next;
    end
  end

  // equalizer region
  assign eq_clear = clearing && count == 10'd0;
  assign eq_res_write = state == HANDOFF;
  assign eq_res_index = count[2:0];
  assign eq_start = state == START;

  // status
  logic [12:0] run_cycles;
  logic [12:0] write_cycles;
  logic        write_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_cycles <= '0;
      write_cycles <= '0;
      write_pending <= 1'b0;
      sets <= '0;
      cycles_last <= '0;
      cycles_max <= '0;
      clear_done <= 1'b0;
      reading <= 1'b0;
    end else begin
      write_pending <= (ref_enable && ref_write) || (tap_write && tap_enable != 2'b00) || res_write;
      if (state == TAKE) begin
        run_cycles <= 13'd2;
      end else if (run_cycles != 13'h1FFF) begin
        run_cycles <= run_cycles + 13'd1;
      end
      if (write_pending) begin
        write_cycles <= run_cycles;
      end
      if (state == DRAIN && next_state != DRAIN) begin
        sets <= (sets == 16'hFFFF) ? sets : sets + 16'd1;
        cycles_last <= write_cycles;
        cycles_max <= (write_cycles > cycles_max) ? write_cycles : cycles_max;
      end
      if (state == CLEAR_TAIL && next_state == WAIT_SETTINGS) begin
        clear_done <= 1'b1;
      end
      if (state == WAIT_SETTINGS && settings_load) begin
        reading <= 1'b1;
      end
    end
  end

endmodule
