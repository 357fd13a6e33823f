// What the sequencer gives the equalizer region: eq_clear only before the first eq_start after a reset,
// eq_clear, eq_res_write and eq_start only in cycles whose gate enable is high, and the gate open in
// every cycle after one with any of them or in which the region reported busy.
module equalizer_inputs (
  input  logic clk,
  input  logic rst_n,
  input  logic adapt_en,
  input  logic [1:0] nu,
  input  logic [3:0] step_exp,
  input  logic [3:0] step_bits,
  input  logic [15:0] lag_floor,
  input  logic settings_load,
  input  logic fifo_valid,
  input  logic [35:0] fifo_data,
  input  logic fifo_cleared,
  input  logic [15:0] lag0,
  input  logic [7:0] coordinate,
  input  logic [7:0] coordinate_0,
  input  logic [7:0] coordinate_1,
  input  logic eq_busy,
  input  logic eq_clear_done
);

  localparam int MAC_LANES = 2;

  logic eq_clear;
  logic eq_start;
  logic eq_res_write;
  logic gate_equalizer_en;

  sequencer original (
    .clk               (clk),
    .rst_n             (rst_n),
    .adapt_en          (adapt_en),
    .nu                (nu),
    .step_exp          (step_exp),
    .step_bits         (step_bits),
    .lag_floor         (lag_floor),
    .settings_load     (settings_load),
    .boundary          (),
    .fifo_valid        (fifo_valid),
    .fifo_data         (fifo_data),
    .fifo_cleared      (fifo_cleared),
    .fifo_take         (),
    .take              (),
    .staged            (),
    .lag0              (lag0),
    .coordinate        (coordinate),
    .coordinate_0      (coordinate_0),
    .coordinate_1      (coordinate_1),
    .gate_filter_en    (),
    .gate_update_en    (),
    .gate_equalizer_en (gate_equalizer_en),
    .ref_enable        (),
    .ref_write         (),
    .ref_addr          (),
    .ref_clear         (),
    .tap_enable        (),
    .tap_write         (),
    .tap_address_load  (),
    .tap0_addr         (),
    .tap1_addr         (),
    .tap_clear         (),
    .res_read          (),
    .res_read_addr     (),
    .res_write         (),
    .res_write_addr    (),
    .res_write_lanes   (),
    .res_track         (),
    .res_clear         (),
    .history_start     (),
    .history_shift     (),
    .lag_update        (),
    .mac_load          (),
    .mac_first         (),
    .mac_lag           (),
    .mac_correlation   (),
    .mac_select        (),
    .error_write       (),
    .error_round       (),
    .lane_forget       (),
    .lane_column       (),
    .lane_conjugate    (),
    .fetch             (),
    .fetch_group       (),
    .fetched           (),
    .eq_busy           (eq_busy),
    .eq_clear_done     (eq_clear_done),
    .eq_clear          (eq_clear),
    .eq_res_write      (eq_res_write),
    .eq_res_index      (),
    .eq_start          (eq_start),
    .sets              (),
    .dropped_sets      (),
    .cycles_last       (),
    .cycles_max        (),
    .clear_done        ()
  );

  logic started;
  logic busy_before;
  logic command_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      busy_before <= 1'b0;
      command_before <= 1'b0;
    end else begin
      busy_before <= eq_busy;
      command_before <= eq_clear || eq_res_write || eq_start;
      if (eq_start) begin
        started <= 1'b1;
      end
    end
  end

  // state codes below 4 are OPEN, CLEAR, CLEAR_TAIL and WAIT_SETTINGS
  always_comb begin
    if (started) begin
      assert (original.state >= 4'd4);
    end
    if (eq_clear) begin
      assert (!started);
    end
    if (eq_clear || eq_res_write || eq_start || busy_before || command_before) begin
      assert (gate_equalizer_en);
    end
  end

endmodule
