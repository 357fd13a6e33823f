`timescale 1ns/1ps

module garonne_sic_tb;

  // register map
  localparam logic [7:0] ADDR_ID              = 8'h00;
  localparam logic [7:0] ADDR_CONTROL         = 8'h01;
  localparam logic [7:0] ADDR_DCD             = 8'h02;
  localparam logic [7:0] ADDR_LAG_FLOOR       = 8'h03;
  localparam logic [7:0] ADDR_RATE            = 8'h04;
  localparam logic [7:0] ADDR_EQ              = 8'h05;
  localparam logic [7:0] ADDR_SETS            = 8'h10;
  localparam logic [7:0] ADDR_DROPPED_SETS    = 8'h11;
  localparam logic [7:0] ADDR_DROPPED_SYMBOLS = 8'h12;
  localparam logic [7:0] ADDR_CYCLES          = 8'h13;
  localparam logic [7:0] ADDR_STATUS          = 8'h14;

  localparam logic [31:0] ID_VALUE = 32'h0053_4943;

  // CONTROL with out_residual alone: residuals equal the hydrophone inputs
  localparam logic [31:0] CONTROL_PASS_THROUGH = 32'h8;

  // DCD with nu = 0, the shortest processing
  localparam logic [31:0] DCD_NO_UPDATES = 32'h0_CA90;

  // clocks and sample timing
  localparam real PERIOD_FE  = 81.38;
  localparam real PERIOD_REG = 40.0;
  localparam real PERIOD_REC = 10.0;
  localparam int  SLOT_FE_CYCLES  = 512;
  localparam real SLOT_NS         = 41666.6;
  localparam int  UPDATE_LIMIT    = 4500;

  // minimum reset low times, with a small margin
  localparam real LOW_DSP = 500.1;
  localparam real LOW_FE  = 500.1;
  localparam real LOW_REG = 250.1;
  localparam real LOW_REC = 50.1;

  localparam int RESET_DSP = 0;
  localparam int RESET_FE  = 1;
  localparam int RESET_REG = 2;
  localparam int RESET_REC = 3;

  // script operations
  localparam logic [7:0] OP_SLOT       = 8'h01;
  localparam logic [7:0] OP_FE         = 8'h02;
  localparam logic [7:0] OP_WRITE      = 8'h03;
  localparam logic [7:0] OP_READ       = 8'h04;
  localparam logic [7:0] OP_RESET      = 8'h06;
  localparam logic [7:0] OP_WAIT_READY = 8'h07;
  localparam logic [7:0] OP_READY      = 8'h08;
  localparam logic [7:0] OP_IDLE       = 8'h09;
  localparam logic [7:0] OP_FIGURE     = 8'h0A;
  localparam logic [7:0] OP_END        = 8'h0F;

  localparam logic [63:0] SCRIPT_MAGIC   = 64'h4741_524F_4E4E_4531;
  localparam logic [31:0] EXPECTED_MAGIC = 32'h4F55_5431;
  localparam int SCRIPT_WORDS   = 4096;
  localparam int EXPECTED_WORDS = 4096;

  // register job kinds
  localparam int JOB_WRITE    = 0;
  localparam int JOB_READ     = 1;
  localparam int JOB_READY    = 2;
  localparam int JOB_FIGURE   = 3;

  // output checking
  localparam int CHECK_NONE        = 0;
  localparam int CHECK_STREAM      = 1;
  localparam int CHECK_TAGS        = 2;
  localparam int CHECK_SUBSEQUENCE = 3;

  localparam int MAX_SETS = 2048;

  // run options
  string test_name;
  int    seed;
  real   period_dsp;
  real   watchdog_ns;

  // ports
  logic         clk_dsp;
  logic         clk_fe;
  logic         clk_reg;
  logic         clk_rec;
  logic         rst_dsp_n;
  logic         rst_fe_n;
  logic         rst_reg_n;
  logic         rst_rec_n;
  logic         fe_valid;
  logic [35:0]  fe_data;
  logic         sym_valid;
  logic [31:0]  sym_data;
  logic         sym_ready;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [135:0] rec_in;
  logic [135:0] rec_out;
  logic         rec_clk_out;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  garonne_sic dut (
    .clk_dsp     (clk_dsp),
    .clk_fe      (clk_fe),
    .clk_reg     (clk_reg),
    .clk_rec     (clk_rec),
    .rst_dsp_n   (rst_dsp_n),
    .rst_fe_n    (rst_fe_n),
    .rst_reg_n   (rst_reg_n),
    .rst_rec_n   (rst_rec_n),
    .fe_valid    (fe_valid),
    .fe_data     (fe_data),
    .sym_valid   (sym_valid),
    .sym_data    (sym_data),
    .sym_ready   (sym_ready),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .rec_in      (rec_in),
    .rec_out     (rec_out),
    .rec_clk_out (rec_clk_out),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // random numbers
  logic [31:0] random_state;

  function automatic logic [31:0] random32();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic real random_real(input real low, input real high);
    return low + (high - low) * (real'(random32()) / 4294967296.0);
  endfunction

  // error reporting
  int errors;

  function automatic void report_error(input string message);
    errors = errors + 1;
    if (errors <= 40) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // reset values and field masks
  function automatic logic [31:0] reset_value(input logic [7:0] address);
    case (address)
      ADDR_ID:        return ID_VALUE;
      ADDR_CONTROL:   return 32'h7;
      ADDR_DCD:       return 32'h0_CA92;
      ADDR_LAG_FLOOR: return 32'h10;
      ADDR_EQ:        return 32'h7;
      default:        return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] field_mask(input logic [7:0] address);
    case (address)
      ADDR_CONTROL:   return 32'h0000_000F;
      ADDR_DCD:       return 32'h0000_FFF3;
      ADDR_LAG_FLOOR: return 32'h0000_FFFF;
      ADDR_RATE:      return 32'h00FF_FFFF;
      ADDR_EQ:        return 32'h0000_000F;
      ADDR_SETS, ADDR_DROPPED_SETS, ADDR_DROPPED_SYMBOLS: return 32'h0000_FFFF;
      ADDR_CYCLES:    return 32'h1FFF_1FFF;
      ADDR_STATUS:    return 32'h0000_0003;
      default:        return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic bit is_settings_register(input logic [7:0] address);
    return address >= ADDR_CONTROL && address <= ADDR_EQ;
  endfunction

  function automatic bit is_unused_address(input logic [7:0] address);
    return address > ADDR_EQ && !(address >= ADDR_SETS && address <= ADDR_STATUS);
  endfunction

  // clocks
  initial begin
    clk_dsp = 1'b0;
    clk_fe = 1'b0;
    clk_reg = 1'b0;
    clk_rec = 1'b0;
  end

  task automatic run_clock_dsp(input real start);
    #(start);
    forever begin
      #(period_dsp / 2.0);
      clk_dsp = ~clk_dsp;
    end
  endtask

  task automatic run_clock_fe(input real start);
    #(start);
    forever begin
      #(PERIOD_FE / 2.0);
      clk_fe = ~clk_fe;
    end
  endtask

  task automatic run_clock_reg(input real start);
    #(start);
    forever begin
      #(PERIOD_REG / 2.0);
      clk_reg = ~clk_reg;
    end
  endtask

  task automatic run_clock_rec(input real start);
    #(start);
    forever begin
      #(PERIOD_REC / 2.0);
      clk_rec = ~clk_rec;
    end
  endtask

  // edge counters and times
  longint dsp_cycle = 0;
  longint fe_edges = 0;
  real    last_edge_time [4] = '{0.0, 0.0, 0.0, 0.0};

  always @(posedge clk_dsp) begin
    dsp_cycle <= dsp_cycle + 1;
    last_edge_time[RESET_DSP] = $realtime;
  end

  always @(posedge clk_fe) begin
    fe_edges <= fe_edges + 1;
    last_edge_time[RESET_FE] = $realtime;
  end

  always @(posedge clk_reg) begin
    last_edge_time[RESET_REG] = $realtime;
  end

  always @(posedge clk_rec) begin
    last_edge_time[RESET_REC] = $realtime;
  end

  function automatic real clock_period(input int which);
    case (which)
      RESET_DSP: return period_dsp;
      RESET_FE:  return PERIOD_FE;
      RESET_REG: return PERIOD_REG;
      default:   return PERIOD_REC;
    endcase
  endfunction

  // one timed wait, then the edge itself, so that waiting costs no event a cycle
  task automatic wait_dsp_until(input longint target);
    longint remaining;
    remaining = target - dsp_cycle;
    if (remaining > 2) begin
      #((real'(remaining) - 1.5) * period_dsp);
    end
    while (dsp_cycle < target) begin
      @(posedge clk_dsp);
      #0.1;
    end
  endtask

  task automatic wait_fe_cycles(input int count);
    repeat (count) begin
      @(posedge clk_fe);
      #0.5;
    end
  endtask

  // resets
  longint reset_count [4] = '{0, 0, 0, 0};
  real    reset_assert_time [4] = '{0.0, 0.0, 0.0, 0.0};
  real    reset_release_time [4] = '{0.0, 0.0, 0.0, 0.0};
  bit     reg_reset_in_cycle = 1'b0;
  bit     dsp_reset_in_cycle = 1'b0;

  function automatic logic read_reset(input int which);
    case (which)
      RESET_DSP: return rst_dsp_n;
      RESET_FE:  return rst_fe_n;
      RESET_REG: return rst_reg_n;
      default:   return rst_rec_n;
    endcase
  endfunction

  function automatic void drive_reset(input int which, input logic level);
    case (which)
      RESET_DSP: rst_dsp_n = level;
      RESET_FE:  rst_fe_n = level;
      RESET_REG: rst_reg_n = level;
      default:   rst_rec_n = level;
    endcase
  endfunction

  function automatic real minimum_low(input int which);
    case (which)
      RESET_DSP: return LOW_DSP;
      RESET_FE:  return LOW_FE;
      RESET_REG: return LOW_REG;
      default:   return LOW_REC;
    endcase
  endfunction

  function automatic void assert_reset(input int which);
    if (read_reset(which) == 1'b0) begin
      return;
    end
    drive_reset(which, 1'b0);
    reset_count[which] = reset_count[which] + 1;
    reset_assert_time[which] = $realtime;
    if (which == RESET_REG) begin
      reg_reset_in_cycle = 1'b1;
      reset_register_mirror();
      tag_register_reset();
    end
    if (which == RESET_DSP) begin
      dsp_reset_in_cycle = 1'b1;
      tag_dsp_reset();
    end
  endfunction

  // a release never lands within 0.6 ns of its own clock edge, so the
  // synchronizer outcome is known
  task automatic release_reset(input int which);
    real since_edge;
    forever begin
      since_edge = $realtime - last_edge_time[which];
      if (since_edge > 0.6 && since_edge < clock_period(which) - 0.6) begin
        break;
      end
      #0.7;
    end
    drive_reset(which, 1'b1);
    reset_release_time[which] = $realtime;
    if (which == RESET_DSP) begin
      tag_dsp_release();
    end
    if (which == RESET_FE) begin
      tag_fe_release();
    end
  endtask

  // assert a group of resets together, release each after its own length
  task automatic pulse_resets(input logic [3:0] which, input real low_ns, input bit staggered);
    real length [4];
    real elapsed;
    int order [4];
    int count;
    for (int r = 0; r < 4; r++) begin
      if (which[r]) begin
        assert_reset(r);
      end
      length[r] = (low_ns > 0.0) ? low_ns : minimum_low(r);
    end
    if (!staggered) begin
      real longest = 0.0;
      for (int r = 0; r < 4; r++) begin
        if (which[r] && length[r] > longest) begin
          longest = length[r];
        end
      end
      for (int r = 0; r < 4; r++) begin
        length[r] = longest;
      end
    end
    count = 0;
    for (int r = 0; r < 4; r++) begin
      if (which[r]) begin
        order[count] = r;
        count++;
      end
    end
    for (int i = 0; i < count; i++) begin
      for (int j = i + 1; j < count; j++) begin
        if (length[order[j]] < length[order[i]]) begin
          int swap = order[i];
          order[i] = order[j];
          order[j] = swap;
        end
      end
    end
    elapsed = 0.0;
    for (int i = 0; i < count; i++) begin
      if (length[order[i]] > elapsed) begin
        #(length[order[i]] - elapsed);
        elapsed = length[order[i]];
      end
      release_reset(order[i]);
    end
  endtask

  // power-up: every reset low for over 500 ns while the clocks run
  task automatic power_up(input bit hold_register_reset);
    int order [4] = '{RESET_DSP, RESET_FE, RESET_REG, RESET_REC};
    for (int i = 3; i > 0; i--) begin
      int j = random_below(i + 1);
      int swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    #(600.0 + random_real(0.0, 100.0));
    for (int i = 0; i < 4; i++) begin
      if (!(hold_register_reset && order[i] == RESET_REG)) begin
        release_reset(order[i]);
        #(random_real(0.0, 60.0));
      end
    end
  endtask

  // keep bench-driven inputs away from the edge that samples them
  task automatic avoid_edge(input int which);
    real since_edge;
    forever begin
      since_edge = $realtime - last_edge_time[which];
      if (since_edge > 0.4 && since_edge < clock_period(which) - 0.4) begin
        break;
      end
      #0.5;
    end
  endtask

  // front end
  task automatic fe_present(input logic [35:0] word);
    avoid_edge(RESET_FE);
    fe_valid = 1'b1;
    fe_data = word;
    @(posedge clk_fe);
    #0.5;
    fe_valid = 1'b0;
    fe_data = {random32()[3:0], random32()};
  endtask

  function automatic logic [15:0] tag_check(input int set_id, input int channel);
    logic [31:0] mixed;
    mixed = 32'(set_id) * 32'd40503 + 32'(channel) * 32'd9973 + 32'h5A5A;
    return mixed[23:8] ^ mixed[15:0];
  endfunction

  function automatic logic [35:0] tag_word(input int set_id, input int channel);
    logic [15:0] re;
    re = {12'(set_id), 4'(channel)};
    return {4'(channel), re, tag_check(set_id, channel)};
  endfunction

  // register port host, served by one thread
  typedef struct {
    int          kind;
    logic [7:0]  address;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    int          tolerance;
    bit          check;
    longint      not_before;
    longint      deadline;
  } register_job_t;

  register_job_t register_jobs [$];
  int          jobs_submitted = 0;
  int          jobs_completed = 0;
  logic [31:0] job_result [int];
  real         job_ack_time [int];

  logic [31:0] mirror [6];

  function automatic void reset_register_mirror();
    for (int a = 0; a < 6; a++) begin
      mirror[a] = reset_value(8'(a));
    end
  endfunction

  function automatic logic [31:0] mirror_value(input logic [7:0] address);
    if (address <= ADDR_EQ) begin
      return mirror[address];
    end
    return 32'h0;
  endfunction

  // one four-phase access; a request held across a register reset is answered after it
  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                                 output logic [31:0] rdata, output real ack_time);
    int waited;
    avoid_edge(RESET_REG);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 2000);
    if (waited >= 2000) begin
      report_error($sformatf("no reg_ack for %s of address 0x%02h", write ? "write" : "read", address));
    end
    rdata = reg_rdata;
    ack_time = $realtime;
    if (write && is_settings_register(address)) begin
      mirror[address] = wdata & field_mask(address);
    end
    #1.0;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 100);
    if (waited >= 100) begin
      report_error("reg_ack stays high after reg_req fell");
    end
    #1.0;
    reg_write = random32()[0];
    reg_addr = random32()[7:0];
    reg_wdata = random32();
  endtask

  function automatic int submit_job(input register_job_t job);
    int ticket;
    ticket = jobs_submitted;
    jobs_submitted++;
    register_jobs.push_back(job);
    ->job_submitted;
    return ticket;
  endfunction

  // named events, because a wait on an expression with a local variable is
  // evaluated at every simulator step
  event job_submitted;
  event job_completed;

  task automatic wait_job(input int ticket);
    while (jobs_completed <= ticket) begin
      @(job_completed);
    end
  endtask

  task automatic wait_jobs_done();
    while (jobs_completed != jobs_submitted) begin
      @(job_completed);
    end
  endtask

  function automatic register_job_t make_job(input int kind, input logic [7:0] address, input logic [31:0] data);
    register_job_t job;
    job.kind = kind;
    job.address = address;
    job.data = data;
    job.expected = 32'h0;
    job.mask = 32'h0;
    job.tolerance = 0;
    job.check = 1'b0;
    job.not_before = 0;
    job.deadline = 0;
    return job;
  endfunction

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    int ticket;
    ticket = submit_job(make_job(JOB_WRITE, address, data));
    wait_job(ticket);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    int ticket;
    ticket = submit_job(make_job(JOB_READ, address, 32'h0));
    wait_job(ticket);
    data = job_result[ticket];
  endtask

  // read a register and compare the bits that the specification defines
  task automatic read_register_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    logic [31:0] mask;
    read_register(address, value);
    mask = field_mask(address);
    if ((value & mask) !== (expected & mask)) begin
      report_error($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, value & mask,
                             expected & mask));
    end
  endtask

  // wait for clear_done = 1 and pending = 0
  task automatic wait_ready(input real limit_ns);
    logic [31:0] status;
    real start;
    start = $realtime;
    forever begin
      read_register(ADDR_STATUS, status);
      if (status[1:0] == 2'b01) begin
        break;
      end
      if ($realtime - start > limit_ns) begin
        report_error($sformatf("STATUS stays 0x%0h, expected clear_done 1 and pending 0", status[1:0]));
        break;
      end
      #(random_real(200.0, 700.0));
    end
  endtask

  task automatic register_server();
    register_job_t job;
    logic [31:0] value;
    real ack_time;
    int ticket;
    forever begin
      while (register_jobs.size() == 0) begin
        @(job_submitted);
      end
      job = register_jobs.pop_front();
      ticket = jobs_completed;
      if (job.not_before > 0) begin
        wait_dsp_until(job.not_before);
        #(random_real(0.0, PERIOD_REG));
      end
      case (job.kind)
        JOB_WRITE: begin
          register_access(1'b1, job.address, job.data, value, ack_time);
          if (job.deadline > 0 && dsp_cycle > job.deadline) begin
            report_error($sformatf("bench timing: write of 0x%02h acknowledged after its window", job.address));
          end
        end
        JOB_READ: begin
          register_access(1'b0, job.address, 32'h0, value, ack_time);
          if (job.check) begin
            logic [31:0] masked;
            masked = value & job.mask;
            if (!(masked >= (job.expected & job.mask) && masked <= (job.expected & job.mask) + 32'(job.tolerance))) begin
              report_error($sformatf("register 0x%02h reads 0x%08h under mask 0x%08h, expected 0x%08h%s",
                                     job.address, masked, job.mask, job.expected & job.mask,
                                     job.tolerance > 0 ? $sformatf(" to +%0d", job.tolerance) : ""));
            end
          end
        end
        JOB_READY: begin
          wait_ready_direct(200000.0);
        end
        JOB_FIGURE: begin
          register_access(1'b0, ADDR_CYCLES, 32'h0, value, ack_time);
          $display("FIGURE update_cycles %0d", value[28:16]);
          $display("cycles of the last set %0d, largest %0d, limit %0d", value[12:0], value[28:16], UPDATE_LIMIT);
          if (value[28:16] == 0 || value[28:16] > UPDATE_LIMIT) begin
            report_error($sformatf("CYCLES largest %0d is outside 1 to %0d", value[28:16], UPDATE_LIMIT));
          end
        end
        default: begin
        end
      endcase
      job_result[ticket] = value;
      job_ack_time[ticket] = ack_time;
      jobs_completed++;
      ->job_completed;
    end
  endtask

  // polls STATUS from inside the server
  task automatic wait_ready_direct(input real limit_ns);
    logic [31:0] status;
    real ack_time;
    real start;
    start = $realtime;
    forever begin
      register_access(1'b0, ADDR_STATUS, 32'h0, status, ack_time);
      if (status[1:0] == 2'b01) begin
        break;
      end
      if ($realtime - start > limit_ns) begin
        report_error($sformatf("STATUS stays 0x%0h, expected clear_done 1 and pending 0", status[1:0]));
        break;
      end
      #(random_real(200.0, 700.0));
    end
  endtask

  // output checks begin once the resets have fallen
  bit armed = 1'b0;

  // register port rules, sampled at each clk_reg edge
  logic        reg_req_previous = 1'b0;
  logic        reg_req_before = 1'b0;
  logic        reg_ack_previous = 1'b0;
  logic [31:0] reg_rdata_previous = 32'h0;

  always @(posedge clk_reg) begin
    if (!armed) begin
      reg_reset_in_cycle = 1'b1;
    end else if (!rst_reg_n && reg_ack !== 1'b0) begin
      report_error("reg_ack high while rst_reg_n is low");
    end
    if (armed && reg_ack !== 1'b1 && reg_rdata !== 32'h0) begin
      report_error($sformatf("reg_rdata 0x%08h while reg_ack is low", reg_rdata));
    end
    if (armed && reg_ack === 1'b1 && reg_write && reg_rdata !== 32'h0) begin
      report_error($sformatf("reg_rdata 0x%08h while a write is acknowledged", reg_rdata));
    end
    if (rst_reg_n && !reg_reset_in_cycle) begin
      // the port registers reg_req, so the block may answer one edge later
      if (!reg_req_previous && !reg_req_before && reg_ack === 1'b1) begin
        report_error("reg_ack high two edges after reg_req was sampled low");
      end
      if (reg_ack === 1'b1 && !reg_ack_previous && !reg_req_previous) begin
        report_error("reg_ack rose without a request");
      end
      if (reg_ack_previous && reg_req_previous && reg_ack !== 1'b1) begin
        report_error("reg_ack fell while reg_req was high");
      end
      if (reg_ack_previous && reg_ack === 1'b1 && !reg_write && reg_rdata !== reg_rdata_previous) begin
        report_error("reg_rdata changed while a read was acknowledged");
      end
    end
    reg_reset_in_cycle = 1'b0;
    reg_req_before <= reg_req_previous;
    reg_req_previous <= reg_req;
    reg_ack_previous <= reg_ack;
    reg_rdata_previous <= reg_rdata;
  end

  always @(negedge rst_reg_n) begin
    #0.2;
    if (reg_ack !== 1'b0) begin
      report_error("reg_ack not low right after rst_reg_n fell");
    end
  end

  // output stream
  int     ready_mode = 0;
  int     ready_percent = 100;
  logic   sym_valid_previous = 1'b0;
  logic   sym_ready_previous = 1'b0;
  logic [31:0] sym_data_previous = 32'h0;
  int     check_mode = CHECK_NONE;
  longint words_received = 0;

  always @(posedge clk_dsp) begin
    case (ready_mode)
      0: sym_ready <= 1'b1;
      1: sym_ready <= random_below(100) < ready_percent;
      default: sym_ready <= 1'b0;
    endcase
  end

  always @(posedge clk_dsp) begin
    if (!armed) begin
      dsp_reset_in_cycle = 1'b1;
    end else if (!rst_dsp_n) begin
      if (sym_valid !== 1'b0) begin
        report_error("sym_valid high while rst_dsp_n is low");
      end
    end else begin
      if (!dsp_reset_in_cycle && sym_valid_previous && !sym_ready_previous) begin
        if (sym_valid !== 1'b1) begin
          report_error("sym_valid fell before the word was taken");
        end else if (sym_data !== sym_data_previous) begin
          report_error($sformatf("sym_data changed from 0x%08h to 0x%08h while sym_ready was low", sym_data_previous,
                                 sym_data));
        end
      end
      if (sym_valid === 1'b1 && sym_ready === 1'b1) begin
        words_received <= words_received + 1;
        accept_word(sym_data);
      end
    end
    dsp_reset_in_cycle = 1'b0;
    sym_valid_previous <= rst_dsp_n ? sym_valid : 1'b0;
    sym_ready_previous <= sym_ready;
    sym_data_previous <= sym_data;
  end

  always @(negedge rst_dsp_n) begin
    #0.2;
    if (sym_valid !== 1'b0) begin
      report_error("sym_valid not low right after rst_dsp_n fell");
    end
  end

  function automatic void accept_word(input logic [31:0] word);
    case (check_mode)
      CHECK_STREAM:      stream_word(word);
      CHECK_TAGS:        tags_word(word);
      CHECK_SUBSEQUENCE: subsequence_word(word);
      default:           report_error($sformatf("unexpected output word 0x%08h", word));
    endcase
  endfunction

  // expected stream from the model
  logic [31:0] expected_stream [EXPECTED_WORDS];
  int          expected_count = 0;
  int          expected_index = 0;

  function automatic void stream_word(input logic [31:0] word);
    if (expected_index >= expected_count) begin
      report_error($sformatf("output word %0d (0x%08h) beyond the %0d expected", expected_index, word, expected_count));
    end else if (word !== expected_stream[expected_index + 2]) begin
      report_error($sformatf("output word %0d is 0x%08h, model gives 0x%08h", expected_index, word,
                             expected_stream[expected_index + 2]));
    end
    expected_index++;
  endfunction

  // tagged sets: cancel_en = 0 and out_residual = 1 return the hydrophone words
  int  sets_sent = 0;
  real set_time [MAX_SETS];
  bit  set_complete [MAX_SETS];
  bit  set_may_drop [MAX_SETS];
  bit  set_never [MAX_SETS];
  bit  set_appeared [MAX_SETS];
  int  tag_pointer = 1;
  int  group_id = 0;
  int  group_channel = 0;
  bit  group_truncatable = 1'b0;
  int  groups_seen = 0;
  event group_completed;
  int  words_ignored = 0;
  real guarantee_from = 0.0;
  bit  register_recovery = 1'b0;
  real lenient_until = 0.0;
  real last_key = -1.0;
  longint subsequence_words = 0;
  int  subsequence_first_set = 1;

  function automatic bit decode_tag(input logic [31:0] word, output int set_id, output int channel);
    set_id = int'(word[31:20]);
    channel = int'(word[19:16]);
    return channel < 8 && set_id > 0 && set_id < sets_sent + 1 && word[15:0] == tag_check(set_id, channel);
  endfunction

  function automatic bit lenient_now();
    return register_recovery || $realtime < lenient_until;
  endfunction

  function automatic void tags_word(input logic [31:0] word);
    int set_id;
    int channel;
    bit decoded;
    decoded = decode_tag(word, set_id, channel);
    if (group_channel != 0) begin
      if (decoded && set_id == group_id && channel == group_channel) begin
        group_channel++;
        if (group_channel == 8) begin
          set_appeared[group_id] = 1'b1;
          groups_seen++;
          ->group_completed;
          group_channel = 0;
          tag_pointer = group_id + 1;
        end
        return;
      end
      if (!group_truncatable) begin
        report_error($sformatf("word 0x%08h breaks set %0d after channel %0d", word, group_id, group_channel - 1));
      end
      group_channel = 0;
      tag_pointer = group_id + 1;
    end
    group_truncatable = 1'b0;
    if (decoded && channel == 0) begin
      if (set_id < tag_pointer) begin
        report_error($sformatf("set %0d appears again or out of order", set_id));
        return;
      end
      if (set_never[set_id] || !set_complete[set_id]) begin
        report_error($sformatf("set %0d appears although it must not", set_id));
      end
      for (int s = tag_pointer; s < set_id; s++) begin
        if (!set_may_drop[s] && set_complete[s] && !set_never[s]) begin
          report_error($sformatf("set %0d is missing, set %0d follows", s, set_id));
        end
      end
      group_id = set_id;
      group_channel = 1;
      return;
    end
    if (lenient_now()) begin
      words_ignored++;
      return;
    end
    report_error($sformatf("unexpected output word 0x%08h", word));
  endfunction

  // with drops at a full symbol FIFO, words arrive as a subsequence of the sent ones
  function automatic void subsequence_word(input logic [31:0] word);
    int set_id;
    int channel;
    real key;
    if (!decode_tag(word, set_id, channel)) begin
      report_error($sformatf("output word 0x%08h is no sent hydrophone word", word));
      return;
    end
    if (subsequence_words < 4 && (set_id != subsequence_first_set || channel != int'(subsequence_words))) begin
      report_error($sformatf("word %0d after the stall is set %0d channel %0d, expected set %0d channel %0d",
                             subsequence_words, set_id, channel, subsequence_first_set, subsequence_words));
    end
    key = real'(set_id) * 8.0 + real'(channel);
    if (key <= last_key) begin
      report_error($sformatf("word of set %0d channel %0d arrives out of order", set_id, channel));
    end
    last_key = key;
    subsequence_words++;
  endfunction

  // sets sent from here on must appear
  function automatic void guarantee_after(input real time_ns);
    if (time_ns > guarantee_from) begin
      guarantee_from = time_ns;
    end
  endfunction

  function automatic void mark_sets_since(input real time_ns);
    for (int s = 1; s <= sets_sent; s++) begin
      if (set_time[s] >= time_ns) begin
        set_may_drop[s] = 1'b1;
      end
    end
  endfunction

  function automatic void tag_dsp_reset();
    if (group_channel != 0) begin
      group_truncatable = 1'b1;
    end
    mark_sets_since($realtime - SLOT_NS - 2000.0);
  endfunction

  function automatic void tag_dsp_release();
    guarantee_after($realtime + 5.0 * PERIOD_FE);
  endfunction

  function automatic void tag_fe_release();
    mark_sets_since(reset_assert_time[RESET_FE] - 14.0 * PERIOD_FE);
    guarantee_after($realtime + 4.0 * PERIOD_FE);
  endfunction

  function automatic void tag_register_reset();
    mark_sets_since($realtime - SLOT_NS);
    register_recovery = 1'b1;
  endfunction

  // send one tagged set, or a broken one that stops after `length` channels
  task automatic send_tagged_set(input int length, output int set_id);
    sets_sent++;
    set_id = sets_sent;
    set_time[set_id] = $realtime;
    set_complete[set_id] = length == 9;
    set_appeared[set_id] = 1'b0;
    set_never[set_id] = 1'b0;
    set_may_drop[set_id] = !rst_fe_n || !rst_dsp_n || $realtime < guarantee_from || register_recovery;
    for (int channel = 0; channel < length; channel++) begin
      fe_present(tag_word(set_id, channel));
    end
  endtask

  // the final check: every guaranteed set that was sent has appeared
  task automatic check_tags_final();
    if (group_channel != 0) begin
      report_error($sformatf("set %0d stopped after channel %0d", group_id, group_channel - 1));
    end
    for (int s = 1; s <= sets_sent; s++) begin
      if (set_complete[s] && !set_may_drop[s] && !set_never[s] && !set_appeared[s]) begin
        report_error($sformatf("set %0d never appeared", s));
      end
    end
  endtask

  // recording bus: a counting pattern in, exact two-cycle latency out
  longint       rec_count = 0;
  logic [135:0] rec_sampled_now = '0;
  logic [135:0] rec_sampled_before = '0;
  bit           rec_show_now = 1'b0;
  bit           rec_show_before = 1'b0;
  int           rec_edges_released = 0;
  longint       rec_words_shown = 0;
  longint       rec_zero_checks = 0;

  function automatic logic [135:0] rec_pattern(input longint count);
    logic [31:0] low;
    low = count[31:0];
    return {low[7:0] ^ 8'hC3, ~low, {low[15:0], low[31:16]}, low ^ 32'h5A5A_A5A5, low};
  endfunction

  always @(posedge clk_rec) begin
    rec_count <= rec_count + 1;
    rec_in <= rec_pattern(rec_count + 1);
  end

  always @(posedge clk_rec) begin
    rec_sampled_before = rec_sampled_now;
    rec_show_before = rec_show_now;
    rec_sampled_now = rec_in;
    if (rst_rec_n) begin
      rec_edges_released++;
    end else begin
      rec_edges_released = 0;
    end
    rec_show_now = rst_rec_n && rec_edges_released >= 3;
  end

  always @(negedge clk_rec) begin
    logic [135:0] expected;
    expected = (rst_rec_n && rec_show_before) ? rec_sampled_before : '0;
    if (armed && rec_out !== expected) begin
      report_error($sformatf("rec_out is 0x%034h, expected 0x%034h", rec_out, expected));
    end
    if (expected != '0) begin
      rec_words_shown++;
    end else begin
      rec_zero_checks++;
    end
    if (armed && rec_clk_out !== 1'b0) begin
      report_error("rec_clk_out differs from clk_rec");
    end
  end

  longint rec_clock_rises = 0;
  longint rec_clock_out_rises = 0;

  always @(posedge clk_rec) begin
    rec_clock_rises <= rec_clock_rises + 1;
  end

  always @(posedge rec_clk_out) begin
    rec_clock_out_rises <= rec_clock_out_rises + 1;
  end

  always @(negedge rst_rec_n) begin
    #0.2;
    if (rec_out !== '0) begin
      report_error("rec_out not 0 right after rst_rec_n fell");
    end
  end

  // release rst_rec_n at a given time after a clk_rec edge
  task automatic pulse_rec_reset(input real phase_ns);
    assert_reset(RESET_REC);
    #(LOW_REC);
    @(posedge clk_rec);
    #(phase_ns);
    rst_rec_n = 1'b1;
    reset_release_time[RESET_REC] = $realtime;
  endtask

  // scripted runs from the generated vectors
  logic [63:0] script [SCRIPT_WORDS];
  int          slot_index = 0;
  longint      slot_base_edge = 0;
  longint      slot_start_dsp = 0;

  task automatic load_script(input string name);
    string path;
    string folder;
    folder = "tests/cases/vectors/";
    void'($value$plusargs("vectors=%s", folder));
    for (int i = 0; i < SCRIPT_WORDS; i++) begin
      script[i] = 64'h0;
    end
    for (int i = 0; i < EXPECTED_WORDS; i++) begin
      expected_stream[i] = 32'h0;
    end
    path = {folder, name, ".cmd.hex"};
    $readmemh(path, script);
    path = {folder, name, ".out.hex"};
    $readmemh(path, expected_stream);
    if (script[0] !== SCRIPT_MAGIC || expected_stream[0] !== EXPECTED_MAGIC) begin
      report_error($sformatf("vectors of %s are missing or not generated by the vector generator", name));
      finish_run();
    end
    expected_count = int'(expected_stream[1]);
    expected_index = 0;
    check_mode = CHECK_STREAM;
  endtask

  task automatic wait_slot(input int index);
    longint target;
    target = slot_base_edge + longint'(index) * SLOT_FE_CYCLES;
    if (fe_edges >= target) begin
      report_error($sformatf("bench timing: slot %0d begins late", index));
    end
    if (target - 1 - fe_edges > 2) begin
      #((real'(target - 1 - fe_edges) - 1.5) * PERIOD_FE);
    end
    while (fe_edges < target - 1) begin
      @(posedge clk_fe);
      #0.5;
    end
    slot_start_dsp = dsp_cycle;
  endtask

  // a request raised while rst_reg_n is low must be answered after the release
  task automatic register_reset_with_held_request(input real low_ns);
    logic [31:0] value;
    real ack_time;
    assert_reset(RESET_REG);
    #(low_ns / 2.0);
    fork
      register_access(1'b0, ADDR_CONTROL, 32'h0, value, ack_time);
      begin
        #(low_ns / 2.0);
        release_reset(RESET_REG);
      end
    join
    if (value !== reset_value(ADDR_CONTROL)) begin
      report_error($sformatf("request held across rst_reg_n release reads CONTROL 0x%08h", value));
    end
    register_access(1'b0, ADDR_ID, 32'h0, value, ack_time);
    if (value !== ID_VALUE) begin
      report_error($sformatf("ID reads 0x%08h after rst_reg_n", value));
    end
  endtask

  task automatic run_script(input string name);
    logic [63:0] word;
    logic [7:0] op;
    int pc;
    bit running;
    load_script(name);
    power_up(1'b0);
    pc = 2;
    running = 1'b1;
    while (running) begin
      word = script[pc];
      op = word[63:56];
      pc++;
      case (op)
        OP_SLOT: begin
          if (slot_index == 0) begin
            slot_base_edge = fe_edges + 4;
          end
          slot_index += int'(word[31:0]);
          wait_slot(slot_index);
        end
        OP_FE: begin
          fe_present(word[35:0]);
        end
        OP_IDLE: begin
          wait_fe_cycles(int'(word[31:0]));
        end
        OP_WRITE: begin
          register_job_t job;
          job = make_job(JOB_WRITE, word[47:40], word[31:0]);
          if (word[55:48] == 8'h0) begin
            longint low;
            longint high;
            low = dsp_cycle + 120;
            high = slot_start_dsp + 3900;
            if (low > high) begin
              report_error("bench timing: no room for a write in this slot");
              high = low;
            end
            job.not_before = low + longint'(random_below(int'(high - low) + 1));
            job.deadline = slot_start_dsp + 4050;
          end
          void'(submit_job(job));
        end
        OP_READ: begin
          register_job_t job;
          job = make_job(JOB_READ, word[47:40], 32'h0);
          job.expected = word[31:0];
          job.tolerance = int'(word[39:32]);
          job.mask = script[pc][31:0];
          job.check = 1'b1;
          pc++;
          if (word[55:48] == 8'h0) begin
            job.not_before = slot_start_dsp + 4300;
          end
          void'(submit_job(job));
        end
        OP_RESET: begin
          run_script_reset(word);
        end
        OP_WAIT_READY: begin
          int ticket;
          ticket = submit_job(make_job(JOB_READY, 8'h0, 32'h0));
          wait_job(ticket);
        end
        OP_READY: begin
          ready_mode = int'(word[7:0]);
          ready_percent = int'(word[15:8]);
        end
        OP_FIGURE: begin
          int ticket;
          ticket = submit_job(make_job(JOB_FIGURE, ADDR_CYCLES, 32'h0));
          wait_job(ticket);
        end
        OP_END: begin
          wait_jobs_done();
          #(real'(word[31:0]) * SLOT_NS);
          running = 1'b0;
        end
        default: begin
          report_error($sformatf("unknown script operation 0x%02h at word %0d", op, pc - 1));
          running = 1'b0;
        end
      endcase
    end
    ready_mode = 0;
    repeat (200) @(posedge clk_dsp);
    if (expected_index != expected_count) begin
      report_error($sformatf("%0d output words arrived, the model gives %0d", expected_index, expected_count));
    end
    $display("%s: %0d slots, %0d output words checked against the model", name, slot_index, expected_index);
  endtask

  // [55:52] resets, [51:48] mode, [47:32] dsp offset, [31:16] low time in ns, [15:0] release phase in ps
  task automatic run_script_reset(input logic [63:0] word);
    logic [3:0] which;
    int mode;
    real low_ns;
    which = word[55:52];
    mode = int'(word[51:48]);
    low_ns = real'(word[31:16]);
    if (mode == 1) begin
      wait_dsp_until(slot_start_dsp + longint'(word[47:32]));
      #(random_real(0.0, period_dsp));
    end else begin
      #(random_real(0.55 * PERIOD_FE, 0.85 * PERIOD_FE));
    end
    if (which[RESET_REG]) begin
      wait_jobs_done();
    end
    if (which == 4'b1000) begin
      pulse_rec_reset(real'(word[15:0]) / 1000.0);
    end else if (which == 4'b0100) begin
      register_reset_with_held_request(low_ns > 0.0 ? low_ns : LOW_REG);
    end else begin
      pulse_resets(which, low_ns, 1'b1);
    end
  endtask

  // bench-driven runs

  task automatic start_pass_through();
    write_register(ADDR_CONTROL, CONTROL_PASS_THROUGH);
    write_register(ADDR_DCD, DCD_NO_UPDATES);
    wait_ready(200000.0);
    check_mode = CHECK_TAGS;
    register_recovery = 1'b0;
    lenient_until = 0.0;
    guarantee_after($realtime);
    slot_base_edge = fe_edges + 4;
    slot_index = 0;
  endtask

  task automatic next_slot();
    slot_index++;
    wait_slot(slot_index);
  endtask

  task automatic send_slot_set(output int set_id);
    next_slot();
    send_tagged_set(9, set_id);
  endtask

  // register port: values, access rules, settings transfer without sets
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] written [6];
    logic [7:0] unused [8] = '{8'h06, 8'h0F, 8'h15, 8'h20, 8'h41, 8'h81, 8'h90, 8'hFF};
    real ack_time;
    int set_id;

    // a request held across the power-up release
    power_up(1'b1);
    #(100.0);
    register_reset_with_held_request(2.0 * PERIOD_REG);

    wait_ready(200000.0);
    for (int a = 0; a <= 5; a++) begin
      read_register_expect(8'(a), reset_value(8'(a)), "reset value");
    end
    read_register_expect(ADDR_SETS, 32'h0, "reset value");
    read_register_expect(ADDR_DROPPED_SETS, 32'h0, "reset value");
    read_register_expect(ADDR_DROPPED_SYMBOLS, 32'h0, "reset value");
    read_register_expect(ADDR_CYCLES, 32'h0, "reset value");
    read_register_expect(ADDR_STATUS, 32'h1, "STATUS after the clear");
    for (int i = 0; i < 8; i++) begin
      read_register_expect(unused[i], 32'h0, "unused address");
    end

    // every field, including bits outside the fields
    for (int round = 0; round < 3; round++) begin
      for (int a = 1; a <= 5; a++) begin
        written[a] = random32();
        write_register(8'(a), written[a]);
      end
      for (int a = 1; a <= 5; a++) begin
        read_register_expect(8'(a), written[a], "readback");
      end
    end

    // writes to read-only and unused addresses change nothing
    write_register(ADDR_ID, random32());
    for (int a = 8'h10; a <= 8'h14; a++) begin
      write_register(8'(a), random32());
    end
    for (int i = 0; i < 8; i++) begin
      write_register(unused[i], random32());
    end
    read_register_expect(ADDR_ID, ID_VALUE, "ID after writes");
    read_register_expect(ADDR_SETS, 32'h0, "SETS after a write");
    read_register_expect(ADDR_DROPPED_SETS, 32'h0, "DROPPED_SETS after a write");
    read_register_expect(ADDR_STATUS, 32'h1, "STATUS after a write");
    for (int i = 0; i < 8; i++) begin
      read_register_expect(unused[i], 32'h0, "unused address after a write");
    end
    for (int a = 1; a <= 5; a++) begin
      read_register_expect(8'(a), written[a], "register after writes elsewhere");
    end

    // a write while clk_dsp logic is in reset is carried after the release
    assert_reset(RESET_DSP);
    #(100.0);
    write_register(ADDR_CONTROL, CONTROL_PASS_THROUGH);
    write_register(ADDR_DCD, DCD_NO_UPDATES);
    write_register(ADDR_LAG_FLOOR, 32'h0000_1234);
    read_register(ADDR_STATUS, value);
    if (value[1] !== 1'b1) begin
      report_error("STATUS.pending is 0 after a write while rst_dsp_n is low");
    end
    #(LOW_DSP);
    release_reset(RESET_DSP);
    start_pass_through();
    read_register_expect(ADDR_LAG_FLOOR, 32'h1234, "readback after rst_dsp_n");

    // two writes during processing: pending stays 1, the later value is carried
    send_slot_set(set_id);
    wait_dsp_until(slot_start_dsp + 900);
    write_register(ADDR_CONTROL, 32'h0);
    read_register_expect(ADDR_STATUS, 32'h3, "STATUS.pending during processing");
    write_register(ADDR_CONTROL, CONTROL_PASS_THROUGH);
    read_register_expect(ADDR_STATUS, 32'h3, "STATUS.pending after a second write");
    send_slot_set(set_id);
    wait_dsp_until(slot_start_dsp + 600);
    read_register_expect(ADDR_STATUS, 32'h1, "STATUS.pending after the boundary");
    read_register_expect(ADDR_SETS, 32'h1, "SETS");

    // channels 0 to 7 only: no set completes, settings and status still move
    for (int round = 1; round <= 5; round++) begin
      next_slot();
      send_tagged_set(8, set_id);
      if (round == 3) begin
        write_register(ADDR_LAG_FLOOR, 32'h0000_0042);
        wait_ready(20000.0);
      end
      wait_dsp_until(slot_start_dsp + 1500);
      read_register_expect(ADDR_DROPPED_SETS, 32'(round - 1), "DROPPED_SETS with channels 0 to 7 only");
    end
    write_register(ADDR_EQ, 32'h5);
    wait_ready(20000.0);
    read_register_expect(ADDR_SETS, 32'h2, "SETS with channels 0 to 7 only");
    send_slot_set(set_id);
    send_slot_set(set_id);
    wait_dsp_until(slot_start_dsp + 4750);
    read_register_expect(ADDR_DROPPED_SETS, 32'h5, "DROPPED_SETS after a complete set");
    read_register_expect(ADDR_SETS, 32'h4, "SETS after complete sets");

    // rst_reg_n alone between sets, with a request held across its release
    register_reset_with_held_request(LOW_REG);
    for (int a = 1; a <= 5; a++) begin
      read_register_expect(8'(a), reset_value(8'(a)), "register after rst_reg_n");
    end
    wait_ready(20000.0);
    read_register_expect(ADDR_SETS, 32'h4, "SETS snapshot after rst_reg_n");
    register_recovery = 1'b0;
    lenient_until = $realtime + 2.0 * SLOT_NS;
    check_tags_final();

    // DROPPED_SETS counts one for every channel 0 that restarts a set, up to 65,535
    read_register(ADDR_DROPPED_SETS, value);
    flood_channel_zero(65534 - int'(value[15:0]) + 1);
    read_status_after_boundary(ADDR_DROPPED_SETS, 32'd65534, "DROPPED_SETS one below its limit");
    flood_channel_zero(1);
    read_status_after_boundary(ADDR_DROPPED_SETS, 32'hFFFF, "DROPPED_SETS at its limit");
    flood_channel_zero(3);
    fe_present(tag_word(1, 5));
    read_status_after_boundary(ADDR_DROPPED_SETS, 32'hFFFF, "DROPPED_SETS after restarts and a stray word at its limit");
    flood_channel_zero(1);
    wait_fe_cycles(8);
    pulse_resets(4'b0010, 0.0, 1'b0);
    read_status_after_boundary(ADDR_DROPPED_SETS, 32'hFFFF, "DROPPED_SETS after a FIFO clear at its limit");
  endtask

  // channel 0 words, one at every clk_fe edge
  task automatic flood_channel_zero(input int count);
    avoid_edge(RESET_FE);
    fe_valid = 1'b1;
    fe_data = {4'd0, random32()};
    repeat (count) begin
      @(posedge clk_fe);
    end
    #0.5;
    fe_valid = 1'b0;
  endtask

  // a status read once the last word has passed the FIFO and a transfer has followed
  task automatic read_status_after_boundary(input logic [7:0] address, input logic [31:0] expected, input string what);
    #(2000.0);
    read_register_expect(address, expected, what);
  endtask

  // decoder stalls: DROPPED_SYMBOLS never decreases, words move by valid/ready
  bit     stall_reader_stop = 1'b0;
  longint stall_reads = 0;

  task automatic stall_reader();
    logic [31:0] value;
    logic [15:0] previous;
    previous = 16'h0;
    while (!stall_reader_stop) begin
      #(random_real(1.0, 3.0 * PERIOD_REG));
      read_register(ADDR_DROPPED_SYMBOLS, value);
      stall_reads++;
      if (value[15:0] < previous) begin
        report_error($sformatf("DROPPED_SYMBOLS went from %0d down to %0d", previous, value[15:0]));
      end
      if (value[15:0] > 16'd28) begin
        report_error($sformatf("DROPPED_SYMBOLS reads %0d, more than the 28 words lost", value[15:0]));
      end
      previous = value[15:0];
    end
  endtask

  task automatic test_stalls();
    int set_id;
    int first_set;
    logic [31:0] value;
    int percent [6] = '{70, 40, 15, 90, 55, 100};

    power_up(1'b0);
    start_pass_through();
    check_mode = CHECK_SUBSEQUENCE;
    ready_mode = 2;
    fork
      stall_reader();
    join_none
    for (int s = 0; s < 4; s++) begin
      send_slot_set(set_id);
      if (s == 0) begin
        first_set = set_id;
        subsequence_first_set = set_id;
      end
    end
    wait_dsp_until(slot_start_dsp + 4750);
    stall_reader_stop = 1'b1;
    wait_jobs_done();
    $display("DROPPED_SYMBOLS read %0d times while sym_ready was held low", stall_reads);
    read_register_expect(ADDR_DROPPED_SYMBOLS, 32'd28, "DROPPED_SYMBOLS after four sets with sym_ready low");
    if (sym_valid !== 1'b1 || sym_data !== tag_word(first_set, 0)[31:0]) begin
      report_error("the oldest word does not wait at the output while sym_ready is low");
    end

    for (int s = 0; s < 6; s++) begin
      ready_mode = 1;
      ready_percent = percent[s];
      send_slot_set(set_id);
    end
    wait_dsp_until(slot_start_dsp + 4750);
    ready_mode = 0;
    repeat (100) @(posedge clk_dsp);
    read_register(ADDR_DROPPED_SYMBOLS, value);
    read_register_expect(ADDR_SETS, 32'd10, "SETS");
    if (longint'(value[15:0]) + subsequence_words != 80) begin
      report_error($sformatf("%0d words received and %0d dropped, 80 sent", subsequence_words, value[15:0]));
    end
    $display("stalls: %0d words received, %0d dropped", subsequence_words, value[15:0]);
  endtask

  // settings crossing: a DCD write taken in each clk_reg cycle from just before the end of the transfer
  // that a set's end releases until three transfers later, so that writes meet the last cycle of a
  // transfer and the cycles on either side of it
  localparam int CROSSING_POINTS = 17;
  localparam int CROSSING_FIRST  = 3;
  localparam logic [31:0] CONTROL_ADAPT_THROUGH = 32'hA;

  // nu 1 or 2 and step_bits 1 to 15 under step_exp 14, so that consecutive values give different CYCLES
  function automatic logic [31:0] crossing_dcd(input int point);
    return {16'h0, 4'(1 + point % 15), 4'd14, 4'd9, 2'b00, 2'(1 + point % 2)};
  endfunction

  // CYCLES.last of a set with the design's two MAC lanes, with adapt_en 1 and LAG_FLOOR 0
  function automatic int crossing_cycles(input logic [31:0] dcd);
    int updates;
    int candidates;
    updates = (dcd[15:12] != 4'd0) ? int'(dcd[1:0]) : 0;
    candidates = (int'(dcd[15:12]) < int'(dcd[11:8]) + 1) ? int'(dcd[15:12]) : int'(dcd[11:8]) + 1;
    return 1548 + 256 * 4 + 2 * updates * (257 + candidates);
  endfunction

  // a read from the test's own thread, which keeps the timing of the writes around it
  task automatic direct_read(input logic [7:0] address, output logic [31:0] value);
    real ack_time;
    register_access(1'b0, address, 32'h0, value, ack_time);
  endtask

  task automatic test_crossing();
    logic [31:0] written [CROSSING_POINTS + 1];
    logic [31:0] value;
    real ack_time;
    int set_id;
    int seen;
    int edge_taken;
    int late;

    power_up(1'b0);
    written[0] = crossing_dcd(0);
    write_register(ADDR_LAG_FLOOR, 32'h0);
    write_register(ADDR_CONTROL, CONTROL_ADAPT_THROUGH);
    write_register(ADDR_DCD, written[0]);
    wait_ready(200000.0);
    check_mode = CHECK_TAGS;
    guarantee_after($realtime);
    slot_base_edge = fe_edges + 4;
    slot_index = 0;

    for (int point = 0; point <= CROSSING_POINTS; point++) begin
      seen = groups_seen;
      send_slot_set(set_id);
      while (groups_seen == seen) begin
        @(group_completed);
      end

      // the write is taken at clk_reg edge edge_taken after the set's last residual word: the request is
      // raised in mid-cycle, registered at the next edge and taken at the one after
      if (point < CROSSING_POINTS) begin
        written[point + 1] = crossing_dcd(point + 1);
        edge_taken = CROSSING_FIRST + point;
        repeat (edge_taken - 2) begin
          @(posedge clk_reg);
        end
        #(PERIOD_REG / 2.0);
        register_access(1'b1, ADDR_DCD, written[point + 1], value, ack_time);
        late = 0;
        do begin
          direct_read(ADDR_STATUS, value);
          late = ($realtime - ack_time > 2000.0);
        end while (value[1] && !late);
        if (value[1:0] != 2'b01) begin
          report_error($sformatf("write at clk_reg edge %0d after a set's end: STATUS 0x%0h 2 us later", edge_taken,
                                 value[1:0]));
        end
        direct_read(ADDR_DCD, value);
        if ((value & field_mask(ADDR_DCD)) !== written[point + 1]) begin
          report_error($sformatf("write at clk_reg edge %0d after a set's end: DCD reads 0x%08h, 0x%08h written",
                                 edge_taken, value, written[point + 1]));
        end
      end else begin
        #(2000.0);
      end

      // the set used the value written at the end of the set before
      direct_read(ADDR_CYCLES, value);
      if (int'(value[12:0]) != crossing_cycles(written[point])) begin
        report_error($sformatf("set %0d took %0d cycles, DCD 0x%05h gives %0d%s", point, value[12:0], written[point],
                               crossing_cycles(written[point]),
                               int'(value[12:0]) == crossing_cycles(point > 0 ? written[point - 1] : written[0]) ?
                               ", the value before the last write" : ""));
      end
      direct_read(ADDR_SETS, value);
      if (value[15:0] != 16'(point + 1)) begin
        report_error($sformatf("SETS reads %0d after %0d sets", value[15:0], point + 1));
      end
    end
    crossing_at_set_start(written[CROSSING_POINTS]);
    check_tags_final();
    $display("crossing: %0d writes taken at clk_reg edges %0d to %0d after a set's end, each checked in the next set",
             CROSSING_POINTS, CROSSING_FIRST, CROSSING_FIRST + CROSSING_POINTS - 1);
  endtask

  // a DCD write around the arrival of a set's last word, one for each set: some writes meet the last cycle of the
  // transfer before the set, and the transfer that carries them waits for the whole set. STATUS.pending read
  // during the set tells whether the write was carried before the set began, and the set's CYCLES must agree.
  localparam int START_POINTS = 36;
  localparam int START_EDGES  = 9;

  task automatic crossing_at_set_start(input logic [31:0] in_effect);
    logic [31:0] old_dcd;
    logic [31:0] new_dcd;
    logic [31:0] status;
    logic [31:0] value;
    real ack_time;
    int set_id;
    int seen;
    int offset;
    int cycles;
    int carried;
    int waiting;

    old_dcd = in_effect;
    carried = 0;
    waiting = 0;
    for (int point = 0; point < START_POINTS; point++) begin
      new_dcd = crossing_dcd(CROSSING_POINTS + 1 + point);
      offset = point % START_EDGES;
      seen = groups_seen;
      next_slot();

      // the request rises in mid-cycle, offset clk_reg edges after the set's seventh word
      fork
        send_tagged_set(9, set_id);
        begin
          repeat (7) begin
            @(posedge clk_fe);
          end
          repeat (offset) begin
            @(posedge clk_reg);
          end
          #(PERIOD_REG / 2.0);
          register_access(1'b1, ADDR_DCD, new_dcd, value, ack_time);
        end
      join

      // no transfer loads while the set is processed
      wait_dsp_until(slot_start_dsp + 1500);
      direct_read(ADDR_STATUS, status);
      while (groups_seen == seen) begin
        @(group_completed);
      end
      #(2000.0);
      direct_read(ADDR_CYCLES, value);
      cycles = int'(value[12:0]);
      if (status[1] === 1'b0) begin
        carried++;
        if (cycles != crossing_cycles(new_dcd)) begin
          report_error($sformatf("write at offset %0d: STATUS.pending read 0 during the set, which took %0d cycles, %s",
                                 offset, cycles, cycles == crossing_cycles(old_dcd) ? "as the value before the write" :
                                 $sformatf("DCD 0x%05h gives %0d", new_dcd, crossing_cycles(new_dcd))));
        end
      end else begin
        waiting++;
        if (cycles != crossing_cycles(old_dcd)) begin
          report_error($sformatf("write at offset %0d: STATUS.pending read 1 during the set, which took %0d cycles, %s",
                                 offset, cycles, cycles == crossing_cycles(new_dcd) ? "as the value written" :
                                 $sformatf("DCD 0x%05h gives %0d", old_dcd, crossing_cycles(old_dcd))));
        end
      end
      direct_read(ADDR_STATUS, status);
      if (status[1:0] != 2'b01) begin
        report_error($sformatf("STATUS 0x%0h 2 us after a set that followed a write", status[1:0]));
      end
      direct_read(ADDR_SETS, value);
      if (value[15:0] != 16'(CROSSING_POINTS + 2 + point)) begin
        report_error($sformatf("SETS reads %0d after %0d sets", value[15:0], CROSSING_POINTS + 2 + point));
      end
      old_dcd = new_dcd;
    end

    // the writes must fall on both sides of a set's start
    if (carried == 0 || waiting == 0) begin
      report_error($sformatf("writes around a set's start: %0d carried before the set, %0d after it", carried,
                             waiting));
    end
    $display("crossing: %0d writes around a set's start, %0d carried before the set and %0d after it", START_POINTS,
             carried, waiting);
  endtask

  // reset sweeps and random resets
  bit storm_reader_stop = 1'b0;

  // random reads, and writes that leave the output unchanged
  task automatic storm_register_thread();
    logic [31:0] value;
    logic [31:0] sets_previous;
    longint epoch_previous;
    longint epoch;
    bit settled;
    logic [7:0] address;
    sets_previous = 32'h0;
    epoch_previous = -1;
    while (!storm_reader_stop) begin
      #(random_real(300.0, 6000.0));
      if (register_recovery) begin
        continue;
      end
      case (random_below(6))
        0: begin
          address = 8'(ADDR_LAG_FLOOR + random_below(3));
          write_register(address, random32());
        end
        1: begin
          // a snapshot taken before a reset can still be read just after it
          epoch = reset_count[RESET_DSP] + reset_count[RESET_REG];
          settled = rst_dsp_n && rst_reg_n && $realtime > reset_release_time[RESET_DSP] + 20000.0 &&
                    $realtime > reset_release_time[RESET_REG] + 20000.0;
          read_register(ADDR_SETS, value);
          if (settled && epoch == reset_count[RESET_DSP] + reset_count[RESET_REG]) begin
            if (epoch == epoch_previous && settled && value[15:0] < sets_previous[15:0]) begin
              report_error($sformatf("SETS went from %0d down to %0d without a reset", sets_previous[15:0],
                                     value[15:0]));
            end
            sets_previous = value;
            epoch_previous = epoch;
          end
        end
        default: begin
          address = 8'(random_below(6));
          epoch = reset_count[RESET_REG];
          read_register(address, value);
          if (epoch == reset_count[RESET_REG] && !register_recovery &&
              (value & field_mask(address)) !== (mirror_value(address) & field_mask(address))) begin
            report_error($sformatf("register 0x%02h reads 0x%08h, 0x%08h was written", address, value,
                                   mirror_value(address)));
          end
        end
      endcase
    end
  endtask

  // restore the pass-through settings after a register reset
  task automatic recover_registers();
    longint epoch;
    do begin
      epoch = reset_count[RESET_REG];
      write_register(ADDR_CONTROL, CONTROL_PASS_THROUGH);
      write_register(ADDR_DCD, DCD_NO_UPDATES);
      wait_ready(100000.0);
    end while (epoch != reset_count[RESET_REG] || !rst_reg_n);
    register_recovery = 1'b0;
    lenient_until = $realtime + 2.0 * SLOT_NS;
    guarantee_after($realtime);
  endtask

  task automatic read_counters(output logic [15:0] sets, output logic [15:0] dropped);
    logic [31:0] value;
    read_register(ADDR_SETS, value);
    sets = value[15:0];
    read_register(ADDR_DROPPED_SETS, value);
    dropped = value[15:0];
  endtask

  // a reset in each clk_dsp cycle around the crossing of the word that completes a set
  task automatic sweep_sample_crossing(input int which, input int points);
    int set_id;
    int next_id;
    logic [15:0] sets_before;
    logic [15:0] dropped_before;
    logic [15:0] sets_after;
    logic [15:0] dropped_after;
    real offset;
    for (int point = 0; point < points; point++) begin
      read_counters(sets_before, dropped_before);
      next_slot();
      sets_sent++;
      set_id = sets_sent;
      set_time[set_id] = $realtime;
      set_complete[set_id] = 1'b1;
      set_may_drop[set_id] = 1'b1;
      set_never[set_id] = which == RESET_DSP;
      for (int channel = 0; channel < 9; channel++) begin
        fe_present(tag_word(set_id, channel));
      end
      offset = real'(point) * period_dsp * 0.8 + random_real(0.0, 0.8 * period_dsp);
      #(offset);
      assert_reset(which);
      #(minimum_low(which));
      release_reset(which);
      send_slot_set(next_id);
      wait_dsp_until(slot_start_dsp + 4750);
      read_counters(sets_after, dropped_after);
      if (which == RESET_FE) begin
        if (set_appeared[set_id] == (dropped_after != dropped_before)) begin
          report_error($sformatf("rst_fe_n %0.1f ns after the last word: set %s and DROPPED_SETS %0d to %0d", offset,
                                 set_appeared[set_id] ? "appeared" : "lost", dropped_before, dropped_after));
        end
        if (sets_after != sets_before + 16'(set_appeared[set_id]) + 16'd1) begin
          report_error($sformatf("SETS went from %0d to %0d", sets_before, sets_after));
        end
      end else begin
        if (sets_after != 16'd1 || dropped_after != 16'd0) begin
          report_error($sformatf("after rst_dsp_n SETS %0d and DROPPED_SETS %0d, expected 1 and 0", sets_after,
                                 dropped_after));
        end
      end
    end
  endtask

  // a reset in each cycle of a settings transfer started by a write
  task automatic sweep_settings_transfer(input int which, input int points);
    int set_id;
    int ticket;
    real offset;
    logic [31:0] floor;
    logic [15:0] sets;
    logic [15:0] dropped;
    for (int point = 0; point < points; point++) begin
      send_slot_set(set_id);
      wait_jobs_done();
      wait_dsp_until(slot_start_dsp + 4000);
      floor = random32() & 32'hFFFF;
      ticket = submit_job(make_job(JOB_WRITE, ADDR_LAG_FLOOR, floor));
      wait_job(ticket);
      offset = real'(point) * period_dsp + random_real(0.0, period_dsp);
      #(offset);
      if (which == RESET_REG) begin
        assert_reset(RESET_REG);
        #(LOW_REG);
        release_reset(RESET_REG);
        for (int a = 1; a <= 5; a++) begin
          read_register_expect(8'(a), reset_value(8'(a)), "register after rst_reg_n in a transfer");
        end
        // the defaults are in effect for the next set, so it gives no residuals
        send_slot_set(set_id);
        set_never[set_id] = 1'b1;
        wait_dsp_until(slot_start_dsp + 600);
        recover_registers();
      end else begin
        assert_reset(RESET_DSP);
        #(LOW_DSP);
        release_reset(RESET_DSP);
        send_slot_set(set_id);
        wait_dsp_until(slot_start_dsp + 4750);
        read_register_expect(ADDR_LAG_FLOOR, mirror_value(ADDR_LAG_FLOOR), "LAG_FLOOR after rst_dsp_n in a transfer");
        read_counters(sets, dropped);
        if (sets != 16'd1 || dropped != 16'd0) begin
          report_error($sformatf("after rst_dsp_n SETS %0d and DROPPED_SETS %0d, expected 1 and 0", sets, dropped));
        end
      end
    end
  endtask

  // random resets, alone and together, at their minimum length
  bit storm_sender_stop = 1'b0;

  task automatic storm_sender();
    int set_id;
    while (!storm_sender_stop) begin
      next_slot();
      if (random_below(6) == 0) begin
        send_tagged_set(1 + random_below(8), set_id);
      end else begin
        send_tagged_set(9, set_id);
      end
    end
  endtask

  task automatic random_resets(input int events);
    logic [3:0] which;
    for (int event_index = 0; event_index < events; event_index++) begin
      #(random_real(8000.0, 70000.0));
      if (random_below(2) == 0) begin
        which = 4'(1 << random_below(4));
      end else begin
        which = 4'(random32()[3:0] | 4'(1 << random_below(4)));
      end
      $display("reset event %0d at %0.1f ns: dsp %0d fe %0d reg %0d rec %0d", event_index, $realtime, which[0],
               which[1], which[2], which[3]);
      pulse_resets(which, 0.0, random_below(2) == 0);
      if (which[RESET_REG]) begin
        recover_registers();
      end
    end
  endtask

  task automatic test_reset_random();
    int part;
    int set_id;
    logic [15:0] sets_before;
    logic [15:0] dropped_before;
    logic [15:0] sets_after;
    logic [15:0] dropped_after;
    part = seed % 4;
    power_up(1'b0);
    start_pass_through();
    fork
      storm_register_thread();
    join_none
    case (part)
      0: sweep_sample_crossing(RESET_FE, 16);
      1: sweep_sample_crossing(RESET_DSP, 16);
      2: sweep_settings_transfer(RESET_REG, 20);
      default: sweep_settings_transfer(RESET_DSP, 20);
    endcase
    fork
      storm_sender();
    join_none
    random_resets(10);
    storm_sender_stop = 1'b1;
    storm_reader_stop = 1'b1;
    wait_jobs_done();
    #(2.0 * SLOT_NS);
    wait_jobs_done();

    // a first set discards any partial set that the resets left behind
    slot_base_edge = fe_edges + 4;
    slot_index = 0;
    send_slot_set(set_id);
    wait_dsp_until(slot_start_dsp + 4750);
    read_counters(sets_before, dropped_before);
    for (int s = 0; s < 3; s++) begin
      send_slot_set(set_id);
    end
    wait_dsp_until(slot_start_dsp + 4750);
    read_counters(sets_after, dropped_after);
    if (sets_after != sets_before + 16'd3 || dropped_after != dropped_before) begin
      report_error($sformatf("quiet sets: SETS %0d to %0d, DROPPED_SETS %0d to %0d", sets_before, sets_after,
                             dropped_before, dropped_after));
    end
    read_register_expect(ADDR_STATUS, 32'h1, "STATUS after the resets");
    check_tags_final();
    $display("reset_random part %0d: %0d sets sent, %0d appeared, %0d words outside sets during register recovery",
             part, sets_sent, groups_seen, words_ignored);
  endtask

  task automatic finish_run();
    $display("test %s seed %0d: %0d recording-bus words checked, %0d zero checks, %0d output words", test_name, seed,
             rec_words_shown, rec_zero_checks, words_received);
    if (rec_words_shown == 0) begin
      report_error("no recording-bus word was checked");
    end
    if (rec_clock_out_rises < rec_clock_rises - 1 || rec_clock_out_rises > rec_clock_rises + 1) begin
      report_error($sformatf("rec_clk_out rose %0d times, clk_rec %0d times", rec_clock_out_rises, rec_clock_rises));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // watchdog in simulated time
  initial begin
    #1.0;
    while ($realtime < watchdog_ns) begin
      #1000.0;
    end
    $display("ERROR watchdog: test %s still running at %0.0f ns", test_name, $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    errors = 0;
    test_name = "workload";
    seed = 1;
    period_dsp = 8.474;
    watchdog_ns = 12.0e6;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_dsp));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (random_state == 32'h0) begin
      random_state = 32'h1;
    end

    rst_dsp_n = 1'b1;
    rst_fe_n = 1'b1;
    rst_reg_n = 1'b1;
    rst_rec_n = 1'b1;
    fe_valid = 1'b0;
    fe_data = 36'h0;
    sym_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'h0;
    reg_wdata = 32'h0;
    rec_in = '0;
    scan_en = 1'b0;
    scan_in = 8'h0;
    reset_register_mirror();
    for (int s = 0; s < MAX_SETS; s++) begin
      set_time[s] = 0.0;
      set_complete[s] = 1'b0;
      set_may_drop[s] = 1'b0;
      set_never[s] = 1'b0;
      set_appeared[s] = 1'b0;
    end
    $display("test %s seed %0d, clk_dsp period %0.3f ns", test_name, seed, period_dsp);

    fork
      run_clock_dsp(random_real(0.0, period_dsp));
      run_clock_fe(random_real(0.0, PERIOD_FE));
      run_clock_reg(random_real(0.0, PERIOD_REG));
      run_clock_rec(random_real(0.0, PERIOD_REC));
    join_none

    // the synchronizers run from their start state before the resets fall, so
    // that every asynchronous reset sees its edge; outputs and assertions are
    // judged from then on
    $assertoff;
    #300.0;
    rst_dsp_n = 1'b0;
    rst_fe_n = 1'b0;
    rst_reg_n = 1'b0;
    rst_rec_n = 1'b0;
    #0.5;
    armed = 1'b1;
    $asserton;
    fork
      register_server();
    join_none

    case (test_name)
      "workload", "symbols", "settings", "framing", "resets": begin
        run_script(test_name);
      end
      "registers": begin
        test_registers();
      end
      "stalls": begin
        test_stalls();
      end
      "crossing": begin
        test_crossing();
      end
      "reset_random": begin
        test_reset_random();
      end
      default: begin
        report_error($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_run();
  end

endmodule
