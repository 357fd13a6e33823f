module dcd_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   step_exp,
  input  logic [3:0]   step_bits,
  input  logic [15:0]  lag0,

  // rows written by a pass that finds the next coordinate
  input  logic         row_valid,
  input  logic [8:0]   row_address,
  input  logic [191:0] row,
  output logic [7:0]   coordinate_0,
  output logic [7:0]   coordinate_1,

  // start of an update: coordinate taken, then row p read back
  input  logic         fetch,
  input  logic         fetch_group,
  input  logic         fetched,
  input  logic [191:0] fetched_row,
  output logic [7:0]   coordinate,

  // steps of the eight parts, hydrophone i of the group at index 2i (re) and 2i+1 (im)
  output logic [7:0]   step_valid,
  output logic [7:0]   step_negative,
  output logic [31:0]  step_exponent,

  // tap p of the group, read and written back
  input  logic [63:0]  tap0_rdata,
  input  logic [63:0]  tap1_rdata,
  output logic [63:0]  tap0_wdata,
  output logic [63:0]  tap1_wdata
);

  // leading coordinate, first stage: largest part of each pair of hydrophones
  function automatic logic [23:0] magnitude(input logic signed [23:0] value);
    return value[23] ? 24'(-value) : 24'(value);
  endfunction

  function automatic logic [23:0] larger(input logic [23:0] first, input logic [23:0] second);
    return (second > first) ? second : first;
  endfunction

  logic [23:0] part_largest [4];

  for (genvar i = 0; i < 4; i++) begin : g_part
    assign part_largest[i] = larger(magnitude(row[48*i+24 +: 24]), magnitude(row[48*i +: 24]));
  end

  logic [23:0] pair_largest_low;
  logic [23:0] pair_largest_high;
  logic        pair_valid;
  logic [8:0]  pair_address;

  always_ff @(posedge clk) begin
    pair_largest_low <= larger(part_largest[0], part_largest[1]);
    pair_largest_high <= larger(part_largest[2], part_largest[3]);
    pair_address <= row_address;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= row_valid;
    end
  end

  // second stage: compare with the best row so far, the lowest index wins a tie
  logic [23:0] row_largest;
  logic [23:0] best_0;
  logic [23:0] best_1;
  logic        replace_0;
  logic        replace_1;

  assign row_largest = larger(pair_largest_low, pair_largest_high);
  assign replace_0 = pair_valid && !pair_address[8] && (pair_address[7:0] == 8'd0 || row_largest > best_0);
  assign replace_1 = pair_valid && pair_address[8] && (pair_address[7:0] == 8'd0 || row_largest > best_1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_0 <= '0;
      best_1 <= '0;
      coordinate_0 <= '0;
      coordinate_1 <= '0;
    end else begin
      if (replace_0) begin
        best_0 <= row_largest;
        coordinate_0 <= pair_address[7:0];
      end
      if (replace_1) begin
        best_1 <= row_largest;
        coordinate_1 <= pair_address[7:0];
      end
    end
  end

  // coordinate of the update in progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coordinate <= '0;
    end else if (fetch) begin
      coordinate <= fetch_group ? coordinate_1 : coordinate_0;
    end
  end

  // step search, one candidate exponent a cycle from step_exp down
  logic [24:0] doubled [8];
  logic [7:0]  fetched_negative;
  logic [3:0]  remaining;
  logic [3:0]  exponent;
  logic [23:0] threshold;
  logic [3:0]  candidates;
  logic [23:0] first_threshold;

  for (genvar i = 0; i < 4; i++) begin : g_fetched
    assign fetched_negative[2*i] = fetched_row[48*i+47];
    assign fetched_negative[2*i+1] = fetched_row[48*i+23];
  end

  assign candidates = (step_bits > step_exp) ? step_exp + 4'd1 : step_bits;
  assign first_threshold = 24'({lag0, 8'd0} >> (4'd15 - step_exp));

  always_ff @(posedge clk) begin
    if (fetched) begin
      for (int i = 0; i < 4; i++) begin
        doubled[2*i] <= {magnitude(fetched_row[48*i+24 +: 24]), 1'b0};
        doubled[2*i+1] <= {magnitude(fetched_row[48*i +: 24]), 1'b0};
      end
      step_negative <= fetched_negative;
      threshold <= first_threshold;
      exponent <= step_exp;
    end else if (remaining != 4'd0) begin
      threshold <= threshold >> 1;
      exponent <= exponent - 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      step_valid <= '0;
    end else if (fetched) begin
      remaining <= candidates;
      step_valid <= '0;
    end else if (remaining != 4'd0) begin
      remaining <= remaining - 4'd1;
      for (int i = 0; i < 8; i++) begin
        if (!step_valid[i] && threshold != 24'd0 && doubled[i] > 25'(threshold)) begin
          step_valid[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!fetched && remaining != 4'd0) begin
      for (int i = 0; i < 8; i++) begin
        if (!step_valid[i]) begin
          step_exponent[4*i +: 4] <= exponent;
        end
      end
    end
  end

  // tap update, saturating
  function automatic logic [15:0] stepped(input logic signed [15:0] tap, input logic valid, input logic negative, input logic [3:0] power);
    logic signed [17:0] size;
    logic signed [17:0] sum;
    size = 18'sd1 <<< power;
    sum = 18'(tap) + (negative ? -size : size);
    if (!valid) begin
      return tap;
    end else if (sum > 18'sd32767) begin
      return 16'h7FFF;
    end else if (sum < -18'sd32768) begin
      return 16'h8000;
    end
    return sum[15:0];
  endfunction

  logic [127:0] taps;
  logic [127:0] updated;

  assign taps = {tap1_rdata, tap0_rdata};

  // hydrophone i of the group is word 1 - i%2 of macro i/2, {re, im}
  for (genvar i = 0; i < 4; i++) begin : g_tap
    localparam int BASE = 64 * (i / 2) + 32 * (1 - i % 2);
    assign updated[BASE+16 +: 16] = stepped(taps[BASE+16 +: 16], step_valid[2*i], step_negative[2*i], step_exponent[8*i +: 4]);
    assign updated[BASE +: 16] = stepped(taps[BASE +: 16], step_valid[2*i+1], step_negative[2*i+1], step_exponent[8*i+4 +: 4]);
  end

  assign tap0_wdata = updated[63:0];
  assign tap1_wdata = updated[127:64];

endmodule
