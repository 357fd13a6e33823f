module fe_fifo (
  // write side
  input  logic        clk_fe,
  input  logic        fe_rst_n,
  input  logic        fe_valid,
  input  logic [35:0] fe_data,

  // read side
  input  logic        clk_dsp,
  input  logic        dsp_rst_n,
  output logic        rd_valid,
  output logic [35:0] rd_data,
  input  logic        rd_take,
  output logic        rd_cleared
);

  localparam int DEPTH = 16;
  localparam int POINTER_BITS = 5;

  // The pointers take one synchronizer stage more than the far side's reset.
  // A far reset jumps a pointer to 0 in several bits at once, and the extra
  // stage makes the clear arrive no later than that jump.
  localparam int POINTER_STAGES = 3;

  function automatic logic [POINTER_BITS-1:0] gray(input logic [POINTER_BITS-1:0] count);
    return count ^ (count >> 1);
  endfunction

  logic [35:0] words [DEPTH];

  // far side out of reset, each in its own clock
  logic dsp_running;
  logic fe_running;

  synchronizer u_dsp_running (.clk(clk_fe), .rst_n(fe_rst_n), .d(dsp_rst_n), .q(dsp_running));
  synchronizer u_fe_running (.clk(clk_dsp), .rst_n(dsp_rst_n), .d(fe_rst_n), .q(fe_running));

  // pointers seen from the other side
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_dsp;
  logic [POINTER_BITS-1:0] read_gray_fe;

  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_pointer_sync
    synchronizer #(.STAGES(POINTER_STAGES)) u_write (
      .clk   (clk_dsp),
      .rst_n (dsp_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_dsp[i])
    );
    synchronizer #(.STAGES(POINTER_STAGES)) u_read (
      .clk   (clk_fe),
      .rst_n (fe_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_fe[i])
    );
  end

  // input register
  logic        in_valid;
  logic [35:0] in_data;

  always_ff @(posedge clk_fe or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= fe_valid;
    end
  end

  always_ff @(posedge clk_fe) begin
    in_data <= fe_data;
  end

  // write side
  logic [POINTER_BITS-1:0] write_count;
  logic [POINTER_BITS-1:0] write_count_next;
  logic [POINTER_BITS-1:0] write_gray_next;
  logic                    full;
  logic                    push;

  assign push = in_valid && !full;
  assign write_count_next = write_count + POINTER_BITS'(push);
  assign write_gray_next = gray(write_count_next);

  always_ff @(posedge clk_fe or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      write_count <= '0;
      write_gray <= '0;
      full <= 1'b0;
    end else if (!dsp_running) begin
      write_count <= '0;
      write_gray <= '0;
      full <= 1'b0;
    end else begin
      write_count <= write_count_next;
      write_gray <= write_gray_next;
      full <= write_gray_next == {~read_gray_fe[4:3], read_gray_fe[2:0]};
    end
  end

  always_ff @(posedge clk_fe) begin
    if (push) begin
      words[write_count[3:0]] <= in_data;
    end
  end

  // read side
  // rd_data holds a copy of the oldest word, whose slot is released only when
  // the word is taken, so the FIFO holds exactly DEPTH words
  logic [POINTER_BITS-1:0] fetch_count;
  logic [POINTER_BITS-1:0] fetch_count_next;
  logic [POINTER_BITS-1:0] fetch_gray;
  logic [POINTER_BITS-1:0] read_count;
  logic [POINTER_BITS-1:0] read_count_next;
  logic                    load;
  logic                    release_word;

  assign load = fe_running && fetch_gray != write_gray_dsp && (!rd_valid || rd_take);
  assign release_word = rd_valid && rd_take;
  assign fetch_count_next = fetch_count + POINTER_BITS'(load);
  assign read_count_next = read_count + POINTER_BITS'(release_word);

  always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      fetch_count <= '0;
      fetch_gray <= '0;
      read_count <= '0;
      read_gray <= '0;
      rd_valid <= 1'b0;
    end else if (!fe_running) begin
      fetch_count <= '0;
      fetch_gray <= '0;
      read_count <= '0;
      read_gray <= '0;
      rd_valid <= 1'b0;
    end else begin
      fetch_count <= fetch_count_next;
      fetch_gray <= gray(fetch_count_next);
      read_count <= read_count_next;
      read_gray <= gray(read_count_next);
      rd_valid <= load || (rd_valid && !rd_take);
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (load) begin
      rd_data <= words[fetch_count[3:0]];
    end
  end

  // end of a clear
  logic clearing;

  always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      clearing <= 1'b0;
    end else begin
      clearing <= !fe_running;
    end
  end

  assign rd_cleared = clearing && fe_running;

  // rules
  function automatic logic [POINTER_BITS-1:0] binary(input logic [POINTER_BITS-1:0] code);
    logic [POINTER_BITS-1:0] count;
    count[POINTER_BITS-1] = code[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      count[i] = count[i+1] ^ code[i];
    end
    return count;
  endfunction

  fill_within_depth: assert property (@(posedge clk_fe) disable iff (!fe_rst_n)
    write_count - binary(read_gray_fe) <= POINTER_BITS'(DEPTH));

  write_gray_one_step: assert property (@(posedge clk_fe) disable iff (!fe_rst_n)
    dsp_running |=> $countones(write_gray ^ $past(write_gray)) <= 1);

  read_gray_one_step: assert property (@(posedge clk_dsp) disable iff (!dsp_rst_n)
    fe_running |=> $countones(read_gray ^ $past(read_gray)) <= 1);

  read_held_until_taken: assert property (@(posedge clk_dsp) disable iff (!dsp_rst_n)
    rd_valid && !rd_take && fe_running |=> rd_valid && $stable(rd_data));

endmodule
