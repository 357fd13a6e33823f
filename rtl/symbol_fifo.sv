module symbol_fifo (
  input  logic        clk,
  input  logic        rst_n,

  // words from the equalizer region
  input  logic        in_valid,
  input  logic [31:0] in_data,

  // output stream
  output logic        sym_valid,
  output logic [31:0] sym_data,
  input  logic        sym_ready,

  output logic [15:0] dropped_symbols
);

  // The output register holds the oldest word and three more wait behind it,
  // so the FIFO holds four words. A word that arrives at the edge where a full
  // FIFO hands one out is kept.
  localparam int BEHIND = 3;

  logic [31:0] behind [BEHIND];
  logic [1:0]  behind_count;
  logic        pop;
  logic        full;
  logic        accept;
  logic        refill;
  logic        shift;
  logic        to_behind;
  logic [1:0]  write_slot;

  assign pop = sym_valid && sym_ready;
  assign full = sym_valid && behind_count == 2'(BEHIND);
  assign accept = in_valid && (!full || pop);
  assign refill = !sym_valid || pop;
  assign shift = refill && behind_count != '0;
  assign to_behind = accept && !(refill && behind_count == '0);
  assign write_slot = behind_count - 2'(shift);

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
    end else if (refill) begin
      sym_valid <= behind_count != '0 || accept;
    end
  end

  // sym_data is reset so that the port is never unknown
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_data <= '0;
    end else if (shift) begin
      sym_data <= behind[0];
    end else if (refill && accept) begin
      sym_data <= in_data;
    end
  end

  // words waiting behind the output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      behind_count <= '0;
    end else begin
      behind_count <= behind_count - 2'(shift) + 2'(to_behind);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < BEHIND; i++) begin
      if (to_behind && write_slot == 2'(i)) begin
        behind[i] <= in_data;
      end else if (shift && i < BEHIND - 1) begin
        behind[i] <= behind[i+1];
      end
    end
  end

  // lost words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_symbols <= '0;
    end else if (in_valid && !accept && dropped_symbols != '1) begin
      dropped_symbols <= dropped_symbols + 1'b1;
    end
  end

  // rules
  held_until_taken: assert property (@(posedge clk) disable iff (!rst_n)
    sym_valid && !sym_ready |=> sym_valid && $stable(sym_data));

  waiting_behind_a_head: assert property (@(posedge clk) disable iff (!rst_n)
    behind_count != '0 |-> sym_valid);

endmodule
