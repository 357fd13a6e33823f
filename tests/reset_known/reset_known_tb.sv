`timescale 1ns/1ps

module reset_known_tb;

  // functional clocks, started at unrelated phases; a speed grade sets its own clk_dsp period
  parameter real PERIOD_DSP = 8.474;
  localparam real PERIOD_FE  = 81.38;
  localparam real PERIOD_REG = 40.0;
  localparam real PERIOD_REC = 10.0;

  // minimum reset low times of the interface specification
  localparam real LOW_DSP = 500.0;
  localparam real LOW_FE  = 500.0;
  localparam real LOW_REG = 250.0;
  localparam real LOW_REC = 50.0;

  // every output of a domain is known from this many of its clock edges after the release
  localparam int KNOWN_CYCLES = 4;

  // time each domain runs after a release before the next reset
  localparam real RUN_NS = 6000.0;
  localparam int  SHOWN_ERRORS = 10;

  localparam int DSP = 0;
  localparam int FE  = 1;
  localparam int REG = 2;
  localparam int REC = 3;
  localparam string RESET_NAME [4] = '{"rst_dsp_n", "rst_fe_n", "rst_reg_n", "rst_rec_n"};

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
  wire          sym_valid;
  wire  [31:0]  sym_data;
  logic         sym_ready;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic [135:0] rec_in;
  wire  [135:0] rec_out;
  wire          rec_clk_out;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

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

  // clocks
  initial begin
    clk_dsp = 1'b0;
    #1.1;
    forever #(PERIOD_DSP / 2) clk_dsp = ~clk_dsp;
  end

  initial begin
    clk_fe = 1'b0;
    #13.7;
    forever #(PERIOD_FE / 2) clk_fe = ~clk_fe;
  end

  initial begin
    clk_reg = 1'b0;
    #6.3;
    forever #(PERIOD_REG / 2) clk_reg = ~clk_reg;
  end

  initial begin
    clk_rec = 1'b0;
    #2.9;
    forever #(PERIOD_REC / 2) clk_rec = ~clk_rec;
  end

  // known inputs: sample sets in channel order, a count on the recording bus
  logic [31:0] random_state;

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    random_state = 32'h1234_5677;
    fe_valid = 1'b0;
    fe_data = '0;
    sym_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rec_in = '0;
  end

  always @(negedge clk_fe) begin
    random_state = xorshift(random_state);
    fe_valid <= 1'b1;
    fe_data <= {fe_data[35:32] == 4'd8 || !fe_valid ? 4'd0 : fe_data[35:32] + 4'd1, random_state};
  end

  always @(posedge clk_rec) begin
    rec_in <= {4{rec_in[33:0] + 34'd1}};
  end

  // reset state of each domain: armed from its first assertion, and edges since its release
  bit  armed [4];
  bit  held [4];
  int  edges [4];
  int  errors;
  int  checks;

  task automatic report(string message);
    if (errors < SHOWN_ERRORS) begin
      $display("%0.1f ns: %s", $realtime, message);
    end
    errors++;
  endtask

  task automatic assert_reset(int domain);
    case (domain)
      DSP: rst_dsp_n = 1'b0;
      FE:  rst_fe_n = 1'b0;
      REG: rst_reg_n = 1'b0;
      REC: rst_rec_n = 1'b0;
    endcase
    armed[domain] = 1'b1;
    held[domain] = 1'b1;
    edges[domain] = 0;
  endtask

  task automatic release_reset(int domain);
    case (domain)
      DSP: rst_dsp_n = 1'b1;
      FE:  rst_fe_n = 1'b1;
      REG: rst_reg_n = 1'b1;
      REC: rst_rec_n = 1'b1;
    endcase
    held[domain] = 1'b0;
  endtask

  always @(posedge clk_dsp) if (!held[DSP]) edges[DSP]++;
  always @(posedge clk_fe)  if (!held[FE])  edges[FE]++;
  always @(posedge clk_reg) if (!held[REG]) edges[REG]++;
  always @(posedge clk_rec) if (!held[REC]) edges[REC]++;

  function automatic bit settled(int domain);
    return armed[domain] && (held[domain] || edges[domain] >= KNOWN_CYCLES);
  endfunction

  // the decoder refuses words for a while after each release, so that a register
  // that missed its reset is not cleared by sym_ready
  localparam int READY_LOW_CYCLES = 64;

  always @(negedge clk_dsp) begin
    random_state = xorshift(random_state);
    sym_ready <= !held[DSP] && edges[DSP] >= READY_LOW_CYCLES && random_state[0];
  end

  // output values that the interface specification fixes during each reset
  task automatic check_in_reset(int domain, string when);
    case (domain)
      DSP: begin
        if (sym_valid !== 1'b0) begin
          report($sformatf("sym_valid is %b %s", sym_valid, when));
        end
      end
      REG: begin
        if (reg_ack !== 1'b0 || reg_rdata !== '0) begin
          report($sformatf("reg_ack is %b and reg_rdata %h %s", reg_ack, reg_rdata, when));
        end
      end
      REC: begin
        if (rec_out !== '0) begin
          report($sformatf("rec_out is %h %s", rec_out, when));
        end
      end
      default: begin
      end
    endcase
  endtask

  // each domain's outputs, read in the middle of each cycle of its clock
  task automatic check_outputs(int domain);
    if (!armed[domain]) begin
      return;
    end
    checks++;
    if (held[domain]) begin
      check_in_reset(domain, "during its reset");
    end
    case (domain)
      DSP: begin
        if ($isunknown(sym_valid)) begin
          report($sformatf("sym_valid is %b", sym_valid));
        end
        // sym_data is defined only while sym_valid is 1
        if (settled(DSP) && sym_valid === 1'b1 && $isunknown(sym_data)) begin
          report($sformatf("sym_data is %h while sym_valid is 1", sym_data));
        end
        if (settled(DSP) && $isunknown(scan_out)) begin
          report($sformatf("scan_out is %b", scan_out));
        end
      end
      REG: begin
        if ($isunknown(reg_ack)) begin
          report($sformatf("reg_ack is %b", reg_ack));
        end
        if (settled(REG) && $isunknown(reg_rdata)) begin
          report($sformatf("reg_rdata is %h", reg_rdata));
        end
      end
      REC: begin
        if (settled(REC) && $isunknown(rec_out)) begin
          report($sformatf("rec_out is %h", rec_out));
        end
      end
      default: begin
      end
    endcase
  endtask

  always @(negedge clk_dsp) check_outputs(DSP);
  always @(negedge clk_reg) check_outputs(REG);
  always @(negedge clk_rec) check_outputs(REC);

  // the forwarded clock follows clk_rec at all times
  always @(clk_rec) begin
    #0.5;
    checks++;
    if (rec_clk_out !== clk_rec) begin
      report($sformatf("rec_clk_out is %b with clk_rec %b", rec_clk_out, clk_rec));
    end
  end

  // register reads run throughout, so that reg_ack and reg_rdata move
  localparam logic [7:0] ADDRESSES [11] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h10,
                                            8'h11, 8'h12, 8'h13, 8'h14};
  int reads;

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    forever begin
      for (int index = 0; index < $size(ADDRESSES); index++) begin
        @(negedge clk_reg);
        reg_addr = ADDRESSES[index];
        reg_req = 1'b1;
        for (int wait_cycles = 0; wait_cycles < 8 && reg_ack !== 1'b1; wait_cycles++) begin
          @(negedge clk_reg);
        end
        reg_req = 1'b0;
        for (int wait_cycles = 0; wait_cycles < 8 && reg_ack !== 1'b0; wait_cycles++) begin
          @(negedge clk_reg);
        end
        reads++;
      end
    end
  end

  // outputs take their reset values as soon as the reset falls, before any clock edge
  task automatic pulse(int domain, real low);
    assert_reset(domain);
    #0.1;
    checks++;
    check_in_reset(domain, "just after its reset fell");
    #(low - 0.1);
    release_reset(domain);
    $display("%0.1f ns: %s released", $realtime, RESET_NAME[domain]);
  endtask

  initial begin
    // start from X with every reset asserted, each released after its own minimum
    rst_dsp_n = 1'bx;
    rst_fe_n = 1'bx;
    rst_reg_n = 1'bx;
    rst_rec_n = 1'bx;
    #0.2;
    fork
      pulse(DSP, LOW_DSP);
      pulse(FE, LOW_FE);
      pulse(REG, LOW_REG);
      pulse(REC, LOW_REC);
    join
    #(RUN_NS);

    // each reset alone in mid-run, then all together
    pulse(DSP, LOW_DSP);
    #(RUN_NS);
    pulse(FE, LOW_FE);
    #(RUN_NS / 4);
    pulse(REG, LOW_REG);
    #(RUN_NS / 4);
    pulse(REC, LOW_REC);
    #(RUN_NS / 4);
    fork
      pulse(DSP, LOW_DSP);
      pulse(FE, LOW_FE);
      pulse(REG, LOW_REG);
      pulse(REC, LOW_REC);
    join
    #(RUN_NS / 4);

    $display("reset known: %0d samples, %0d register reads, %0d errors, clk_dsp at %0.3f ns", checks, reads, errors, PERIOD_DSP);
    if (errors != 0 || reads < 20) begin
      $fatal(1, "outputs unknown after reset");
    end
    $display("reset known: 1 passed, 0 failed");
    $finish;
  end

endmodule
