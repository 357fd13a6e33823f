`timescale 1ns/1ps

module convergence_tb;

  // register map and settings of the leakage case
  localparam logic [7:0] ADDR_CONTROL      = 8'h01;
  localparam logic [7:0] ADDR_DCD          = 8'h02;
  localparam logic [7:0] ADDR_LAG_FLOOR    = 8'h03;
  localparam logic [7:0] ADDR_SETS         = 8'h10;
  localparam logic [7:0] ADDR_DROPPED_SETS = 8'h11;
  localparam logic [7:0] ADDR_CYCLES       = 8'h13;
  localparam logic [7:0] ADDR_STATUS       = 8'h14;

  localparam logic [31:0] CONTROL_RESIDUALS = 32'hB;
  localparam logic [31:0] DCD_LEAKAGE_CASE  = 32'h0_CA92;
  localparam logic [31:0] LAG_FLOOR_NONE    = 32'h0;

  // clocks
  localparam real PERIOD_DSP = 8.474;
  localparam real PERIOD_FE  = 81.38;
  localparam real PERIOD_REG = 40.0;
  localparam real PERIOD_REC = 10.0;

  // one set every nominal sample period, at which the sample FIFO never fills
  localparam int SAMPLE_FE_CYCLES = 512;

  localparam int SETS     = 2000;
  localparam int CHANNELS = 9;
  localparam int HYDROPHONES = 8;
  localparam int LAST_SETS = 200;
  localparam real REQUIRED_DROP_DB = 20.0;

  // updates per group and step sizes searched, min(step_bits, step_exp + 1)
  localparam int UPDATES = 2;
  localparam int STEP_COUNT = 11;

  localparam int STIMULUS_WORDS = SETS * CHANNELS;
  localparam int RESIDUAL_WORDS = SETS * HYDROPHONES;

  logic         clk_dsp = 1'b0;
  logic         clk_fe = 1'b0;
  logic         clk_reg = 1'b0;
  logic         clk_rec = 1'b0;
  logic         rst_dsp_n = 1'b0;
  logic         rst_fe_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         rst_rec_n = 1'b0;
  logic         fe_valid = 1'b0;
  logic [35:0]  fe_data = '0;
  logic         sym_valid;
  logic [31:0]  sym_data;
  logic         sym_ready = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [135:0] rec_in = '0;
  logic [135:0] rec_out;
  logic         rec_clk_out;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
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

  always #(PERIOD_DSP / 2.0) clk_dsp = ~clk_dsp;
  always #(PERIOD_FE / 2.0) clk_fe = ~clk_fe;
  always #(PERIOD_REG / 2.0) clk_reg = ~clk_reg;
  always #(PERIOD_REC / 2.0) clk_rec = ~clk_rec;

  // case files, each framed by its word count
  logic [35:0] stimulus [STIMULUS_WORDS + 2];
  logic [31:0] expected [RESIDUAL_WORDS + 2];

  int errors = 0;

  function automatic void report_error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  task automatic load_case(input string folder);
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    if (stimulus[0] != 36'(STIMULUS_WORDS) || stimulus[STIMULUS_WORDS + 1] != 36'(STIMULUS_WORDS)) begin
      report_error($sformatf("%s/stimulus.hex does not hold %0d words", folder, STIMULUS_WORDS));
    end
    if (expected[0] != 32'(RESIDUAL_WORDS) || expected[RESIDUAL_WORDS + 1] != 32'(RESIDUAL_WORDS)) begin
      report_error($sformatf("%s/expected.hex does not hold %0d words", folder, RESIDUAL_WORDS));
    end
  endtask

  function automatic real word_power(input logic [31:0] word);
    real re;
    real im;
    re = real'($signed(word[31:16]));
    im = real'($signed(word[15:0]));
    return re * re + im * im;
  endfunction

  // register port, four-phase handshake
  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] value);
    int waited;
    @(posedge clk_reg);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 100);
    if (reg_ack !== 1'b1) begin
      report_error($sformatf("no reg_ack for address 0x%02h", address));
    end
    value = reg_rdata;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 100);
    if (reg_ack !== 1'b0) begin
      report_error("reg_ack stays high after reg_req fell");
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    register_access(1'b0, address, 32'h0, value);
  endtask

  // memory clear done and every write loaded
  task automatic wait_ready();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      repeat (10) @(posedge clk_reg);
      read_register(ADDR_STATUS, status);
      polls++;
    end while (status[1:0] != 2'b01 && polls < 200);
    if (status[1:0] != 2'b01) begin
      report_error($sformatf("STATUS stays 0x%0h, expected clear_done 1 and pending 0", status[3:0]));
    end
  endtask

  // output stream
  int   received = 0;
  int   mismatches = 0;
  int   first_mismatch_set = -1;
  real  residual_power = 0.0;

  always @(posedge clk_dsp) begin
    if (sym_valid && sym_ready) begin
      if (received >= RESIDUAL_WORDS) begin
        report_error($sformatf("residual word %0d beyond the %0d of the case", received, RESIDUAL_WORDS));
      end else begin
        if (sym_data !== expected[received + 1]) begin
          mismatches++;
          if (first_mismatch_set < 0) begin
            first_mismatch_set = received / HYDROPHONES;
            $display("first mismatch at set %0d, hydrophone %0d: 0x%08h, expected 0x%08h",
                     received / HYDROPHONES, received % HYDROPHONES, sym_data, expected[received + 1]);
          end
        end
        if (received >= (SETS - LAST_SETS) * HYDROPHONES) begin
          residual_power += word_power(sym_data);
        end
      end
      received++;
    end
  end

  // front end, one set every sample period
  real hydrophone_power = 0.0;

  task automatic present_sets();
    logic [35:0] word;
    for (int set = 0; set < SETS; set++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        word = stimulus[set * CHANNELS + channel + 1];
        if (channel < HYDROPHONES) begin
          hydrophone_power += word_power(word[31:0]);
        end
        fe_valid <= 1'b1;
        fe_data <= word;
        @(posedge clk_fe);
      end
      fe_valid <= 1'b0;
      repeat (SAMPLE_FE_CYCLES - CHANNELS) @(posedge clk_fe);
    end
  endtask

  initial begin
    string folder;
    logic [31:0] value;
    real drop;
    int waited;
    int mac_lanes;
    int rounds;
    int cycles;

    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "CONVERGENCE FAIL: no +case=FOLDER");
    end
    // the bench cannot read MAC_LANES, so a run of a copy with three lanes is given +mac_lanes=3
    if (!$value$plusargs("mac_lanes=%d", mac_lanes)) begin
      mac_lanes = 2;
    end
    rounds = (HYDROPHONES + mac_lanes - 1) / mac_lanes;
    cycles = 1548 + 256 * rounds + 2 * UPDATES * (257 + STEP_COUNT);
    load_case(folder);
    if (errors > 0) begin
      $fatal(1, "CONVERGENCE FAIL: the case files do not read");
    end

    // every reset low over 500 ns with the clocks running
    #600.0;
    rst_rec_n = 1'b1;
    rst_reg_n = 1'b1;
    rst_fe_n = 1'b1;
    rst_dsp_n = 1'b1;

    write_register(ADDR_CONTROL, CONTROL_RESIDUALS);
    write_register(ADDR_DCD, DCD_LEAKAGE_CASE);
    write_register(ADDR_LAG_FLOOR, LAG_FLOOR_NONE);
    wait_ready();

    @(posedge clk_fe);
    present_sets();

    // the last set's residuals, then a sample period with no more words
    waited = 0;
    while (received < RESIDUAL_WORDS && waited < 2 * SAMPLE_FE_CYCLES) begin
      @(posedge clk_fe);
      waited++;
    end
    repeat (SAMPLE_FE_CYCLES) @(posedge clk_fe);

    read_register(ADDR_SETS, value);
    $display("SETS %0d, residual words %0d of %0d, mismatches %0d", value[15:0], received, RESIDUAL_WORDS,
             mismatches);
    if (value[15:0] != 16'(SETS)) begin
      report_error($sformatf("SETS reads %0d, expected %0d", value[15:0], SETS));
    end
    read_register(ADDR_CYCLES, value);
    $display("CYCLES.last %0d with %0d MAC lanes", value[12:0], mac_lanes);
    if (value[12:0] != 13'(cycles)) begin
      report_error($sformatf("CYCLES.last reads %0d, expected %0d", value[12:0], cycles));
    end
    read_register(ADDR_DROPPED_SETS, value);
    if (value[15:0] != 16'h0) begin
      report_error($sformatf("DROPPED_SETS reads %0d, expected 0", value[15:0]));
    end
    if (received != RESIDUAL_WORDS) begin
      report_error($sformatf("%0d residual words, expected %0d", received, RESIDUAL_WORDS));
    end
    if (mismatches > 0) begin
      report_error($sformatf("%0d residual words differ from the model, the first in set %0d", mismatches,
                             first_mismatch_set));
    end

    hydrophone_power = hydrophone_power / real'(RESIDUAL_WORDS);
    residual_power = residual_power / real'(LAST_SETS * HYDROPHONES);
    drop = 10.0 * $log10(hydrophone_power / (residual_power > 0.0 ? residual_power : 1.0e-3));
    $display("residual power of the last %0d sets falls by %0.1f dB below the hydrophones (%0.1f dB needed)",
             LAST_SETS, drop, REQUIRED_DROP_DB);
    if (drop < REQUIRED_DROP_DB) begin
      report_error($sformatf("residual power falls by %0.1f dB, under %0.1f dB", drop, REQUIRED_DROP_DB));
    end

    if (errors > 0) begin
      $fatal(1, "CONVERGENCE FAIL: %0d errors", errors);
    end
    $display("CONVERGENCE PASS");
    $finish;
  end

endmodule
