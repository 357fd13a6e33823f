module garonne_sic
  import garonne_pkg::*;
#(
  parameter int MAC_LANES = 2
) (
  // clocks and resets
  input  logic         clk_dsp,
  input  logic         clk_fe,
  input  logic         clk_reg,
  input  logic         clk_rec,
  input  logic         rst_dsp_n,
  input  logic         rst_fe_n,
  input  logic         rst_reg_n,
  input  logic         rst_rec_n,

  // front end samples
  input  logic         fe_valid,
  input  logic [35:0]  fe_data,

  // soft symbols
  output logic         sym_valid,
  output logic [31:0]  sym_data,
  input  logic         sym_ready,

  // register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // recording bus
  input  logic [135:0] rec_in,
  output logic [135:0] rec_out,
  output logic         rec_clk_out,

  // scan, stitched after placement
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  assign scan_out = '0;

  // reset synchronizers
  logic dsp_rst_n;
  logic fe_rst_n;
  logic reg_rst_n;

  reset_sync u_rst_dsp (.clk(clk_dsp), .rst_in_n(rst_dsp_n), .rst_out_n(dsp_rst_n));
  reset_sync u_rst_fe  (.clk(clk_fe),  .rst_in_n(rst_fe_n),  .rst_out_n(fe_rst_n));
  reset_sync u_rst_reg (.clk(clk_reg), .rst_in_n(rst_reg_n), .rst_out_n(reg_rst_n));

  // sample FIFO
  logic        fifo_valid;
  logic [35:0] fifo_data;
  logic        fifo_take;
  logic        fifo_cleared;

  fe_fifo u_fe_fifo (
    .clk_fe     (clk_fe),
    .fe_rst_n   (fe_rst_n),
    .fe_valid   (fe_valid),
    .fe_data    (fe_data),
    .clk_dsp    (clk_dsp),
    .dsp_rst_n  (dsp_rst_n),
    .rd_valid   (fifo_valid),
    .rd_data    (fifo_data),
    .rd_take    (fifo_take),
    .rd_cleared (fifo_cleared)
  );

  // register port and settings crossing
  settings_t settings_reg;
  settings_t settings;
  status_t   status_reg;
  status_t   status;
  logic      settings_write;
  logic      settings_pending;
  logic      settings_load;
  logic      boundary;

  reg_port u_reg_port (
    .clk_reg        (clk_reg),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .settings       (settings_reg),
    .settings_write (settings_write),
    .status         (status_reg),
    .pending        (settings_pending)
  );

  settings_crossing u_settings (
    .clk_reg        (clk_reg),
    .reg_rst_n      (reg_rst_n),
    .settings_reg   (settings_reg),
    .settings_write (settings_write),
    .status_reg     (status_reg),
    .pending        (settings_pending),
    .clk_dsp        (clk_dsp),
    .dsp_rst_n      (dsp_rst_n),
    .boundary       (boundary),
    .status_dsp     (status),
    .settings_dsp   (settings),
    .settings_load  (settings_load)
  );

  // recording bus
  rec_pipe u_rec_pipe (
    .clk_rec   (clk_rec),
    .rst_rec_n (rst_rec_n),
    .rec_in    (rec_in),
    .rec_out   (rec_out)
  );

  clock_buffer u_rec_clk_out (.clk_in(clk_rec), .clk_out(rec_clk_out));

  // regional clock gates
  logic gate_filter_en;
  logic gate_update_en;
  logic gate_equalizer_en;
  logic clk_filter;
  logic clk_update;
  logic clk_equalizer;

  clock_gate u_cg_filter    (.clk(clk_dsp), .enable(gate_filter_en),    .test_enable(scan_en), .gclk(clk_filter));
  clock_gate u_cg_update    (.clk(clk_dsp), .enable(gate_update_en),    .test_enable(scan_en), .gclk(clk_update));
  clock_gate u_cg_equalizer (.clk(clk_dsp), .enable(gate_equalizer_en), .test_enable(scan_en), .gclk(clk_equalizer));

  // residuals of a finished sample go to the equalizer region one word a cycle
  logic        eq_start;
  logic        eq_clear;
  logic        eq_busy;
  logic        eq_clear_done;
  logic        eq_res_write;
  logic [2:0]  eq_res_index;
  logic [31:0] eq_res_data;

  // sequencer
  logic [15:0]  dropped_symbols;
  logic         take;
  logic [287:0] staged;
  logic [15:0]  lag0;
  logic [7:0]   coordinate;
  logic [7:0]   coordinate_0;
  logic [7:0]   coordinate_1;
  logic         ref_enable_next;
  logic         ref_write_next;
  logic [7:0]   ref_addr_next;
  logic         ref_clear_next;
  logic [1:0]   tap_enable_next;
  logic         tap_write_next;
  logic         tap_address_load;
  logic [8:0]   tap0_addr_next;
  logic [8:0]   tap1_addr_next;
  logic         tap_clear_next;
  logic         res_read_next;
  logic [8:0]   res_read_addr_next;
  logic         res_write_next;
  logic [8:0]   res_write_addr_next;
  logic [3:0]   res_write_lanes_next;
  logic         res_track_next;
  logic         res_clear_next;
  logic         history_start;
  logic         history_shift;
  logic         lag_update;
  logic [MAC_LANES-1:0] mac_load;
  logic         mac_first;
  logic         mac_lag;
  logic         mac_correlation;
  logic [1:0]   mac_select;
  logic         error_write;
  logic [1:0]   error_round;
  logic [3:0]   lane_forget;
  logic         lane_column;
  logic         lane_conjugate;
  logic         fetch;
  logic         fetch_group;
  logic         fetched;
  logic [15:0]  sets;
  logic [15:0]  dropped_sets;
  logic [12:0]  cycles_last;
  logic [12:0]  cycles_max;
  logic         clear_done;

  sequencer #(.MAC_LANES(MAC_LANES)) u_sequencer (
    .clk               (clk_dsp),
    .rst_n             (dsp_rst_n),
    .adapt_en          (settings.adapt_en),
    .nu                (settings.nu),
    .step_exp          (settings.step_exp),
    .step_bits         (settings.step_bits),
    .lag_floor         (settings.lag_floor),
    .settings_load     (settings_load),
    .boundary          (boundary),
    .fifo_valid        (fifo_valid),
    .fifo_data         (fifo_data),
    .fifo_cleared      (fifo_cleared),
    .fifo_take         (fifo_take),
    .take              (take),
    .staged            (staged),
    .lag0              (lag0),
    .coordinate        (coordinate),
    .coordinate_0      (coordinate_0),
    .coordinate_1      (coordinate_1),
    .gate_filter_en    (gate_filter_en),
    .gate_update_en    (gate_update_en),
    .gate_equalizer_en (gate_equalizer_en),
    .ref_enable        (ref_enable_next),
    .ref_write         (ref_write_next),
    .ref_addr          (ref_addr_next),
    .ref_clear         (ref_clear_next),
    .tap_enable        (tap_enable_next),
    .tap_write         (tap_write_next),
    .tap_address_load  (tap_address_load),
    .tap0_addr         (tap0_addr_next),
    .tap1_addr         (tap1_addr_next),
    .tap_clear         (tap_clear_next),
    .res_read          (res_read_next),
    .res_read_addr     (res_read_addr_next),
    .res_write         (res_write_next),
    .res_write_addr    (res_write_addr_next),
    .res_write_lanes   (res_write_lanes_next),
    .res_track         (res_track_next),
    .res_clear         (res_clear_next),
    .history_start     (history_start),
    .history_shift     (history_shift),
    .lag_update        (lag_update),
    .mac_load          (mac_load),
    .mac_first         (mac_first),
    .mac_lag           (mac_lag),
    .mac_correlation   (mac_correlation),
    .mac_select        (mac_select),
    .error_write       (error_write),
    .error_round       (error_round),
    .lane_forget       (lane_forget),
    .lane_column       (lane_column),
    .lane_conjugate    (lane_conjugate),
    .fetch             (fetch),
    .fetch_group       (fetch_group),
    .fetched           (fetched),
    .eq_busy           (eq_busy),
    .eq_clear_done     (eq_clear_done),
    .eq_clear          (eq_clear),
    .eq_res_write      (eq_res_write),
    .eq_res_index      (eq_res_index),
    .eq_start          (eq_start),
    .sets              (sets),
    .dropped_sets      (dropped_sets),
    .cycles_last       (cycles_last),
    .cycles_max        (cycles_max),
    .clear_done        (clear_done)
  );

  assign status = '{
    sets:            sets,
    dropped_sets:    dropped_sets,
    dropped_symbols: dropped_symbols,
    cycles_last:     cycles_last,
    cycles_max:      cycles_max,
    clear_done:      clear_done
  };

  // working registers of the set in process
  logic [31:0] reference_sample;
  logic [31:0] hydrophone_sample [8];
  logic [31:0] residual [8];

  always_ff @(posedge clk_filter) begin
    if (take) begin
      reference_sample <= staged[287:256];
      for (int i = 0; i < HYDROPHONES; i++) begin
        hydrophone_sample[i] <= staged[32*i +: 32];
      end
    end
  end

  assign eq_res_data = settings.cancel_en ? residual[eq_res_index] : hydrophone_sample[eq_res_index];

  // u_ref: history and lags
  logic        ref_enable;
  logic        ref_write;
  logic [7:0]  ref_addr;
  logic [63:0] ref_wdata;
  logic [63:0] ref_rdata;

  sram_256x64 u_ref (
    .clk   (clk_filter),
    .enable(ref_enable),
    .write (ref_write),
    .addr  (ref_addr),
    .wdata (ref_wdata),
    .mask  ({64{1'b1}}),
    .rdata (ref_rdata)
  );

  // reference pass: word j is written with x[n-j], read as word j-1, and the new lag j
  logic [31:0] history_newer;
  logic [31:0] history_older;
  logic [31:0] lag_kept;
  logic [31:0] lag_next;

  // l - rnd(l, L) = l + ~(h >>> 1) + !h[0] with h = 2 l >>> L
  function automatic logic [15:0] kept_share(input logic signed [15:0] lag, input logic [3:0] shift);
    logic signed [16:0] doubled;
    logic signed [15:0] halved;
    doubled = {lag, 1'b0};
    doubled = doubled >>> shift;
    halved = 16'(doubled >>> 1);
    return lag + ~halved + 16'(!doubled[0]);
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7FFF;
    end else if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk_filter) begin
    if (history_start) begin
      history_newer <= reference_sample;
    end else if (history_shift) begin
      history_newer <= ref_rdata[63:32];
      history_older <= history_newer;
      lag_kept <= {kept_share(ref_rdata[31:16], settings.lambda_shift), kept_share(ref_rdata[15:0], settings.lambda_shift)};
    end
  end

  logic signed [40:0] acc_re [MAC_LANES];
  logic signed [40:0] acc_im [MAC_LANES];
  logic [31:0]        lane_error [MAC_LANES];

  assign lag_next[31:16] = saturate16(18'(signed'(lag_kept[31:16])) + 18'(signed'(acc_re[0][32:23])));
  assign lag_next[15:0] = saturate16(18'(signed'(lag_kept[15:0])) + 18'(signed'(acc_im[0][32:23])));

  // lag 0 decides the floor and scales the step thresholds
  always_ff @(posedge clk_filter or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      lag0 <= '0;
    end else if (lag_update && ref_addr_next == 8'd0) begin
      lag0 <= lag_next[31:16];
    end
  end

  always_ff @(posedge clk_filter or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      ref_enable <= 1'b0;
      ref_write <= 1'b0;
    end else begin
      ref_enable <= ref_enable_next;
      ref_write <= ref_write_next;
    end
  end

  always_ff @(posedge clk_filter) begin
    ref_addr <= ref_addr_next;
    ref_wdata <= ref_clear_next ? '0 : {history_older, lag_next};
  end

  // u_tap0 and u_tap1
  logic [1:0]  tap_enable;
  logic        tap_write;
  logic [8:0]  tap_addr [2];
  logic [63:0] tap_wdata [2];
  logic [63:0] tap_rdata [2];
  logic [63:0] tap_updated [2];

  sram_512x64 u_tap0 (
    .clk   (clk_filter),
    .enable(tap_enable[0]),
    .write (tap_write),
    .addr  (tap_addr[0]),
    .wdata (tap_wdata[0]),
    .mask  ({64{1'b1}}),
    .rdata (tap_rdata[0])
  );

  sram_512x64 u_tap1 (
    .clk   (clk_filter),
    .enable(tap_enable[1]),
    .write (tap_write),
    .addr  (tap_addr[1]),
    .wdata (tap_wdata[1]),
    .mask  ({64{1'b1}}),
    .rdata (tap_rdata[1])
  );

  always_ff @(posedge clk_filter or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      tap_enable <= '0;
      tap_write <= 1'b0;
    end else begin
      tap_enable <= tap_enable_next;
      tap_write <= tap_write_next;
    end
  end

  always_ff @(posedge clk_filter) begin
    if (tap_address_load) begin
      tap_addr[0] <= tap0_addr_next;
      tap_addr[1] <= tap1_addr_next;
    end
    tap_wdata[0] <= tap_clear_next ? '0 : tap_updated[0];
    tap_wdata[1] <= tap_clear_next ? '0 : tap_updated[1];
  end

  // MAC lanes: lane l takes hydrophone r * MAC_LANES + l in FIR round r,
  // and hydrophone 2q + l in correlation pass q
  for (genvar l = 0; l < MAC_LANES; l++) begin : g_mac
    logic [31:0] lane_a;
    logic [31:0] lane_b;
    logic [31:0] lane_tap;
    logic [31:0] lane_sample;
    logic [1:0]  fir_hydrophone;
    logic [2:0]  pair_hydrophone;
    logic [2:0]  round_hydrophone;

    assign fir_hydrophone = 2'(int'(mac_select) * MAC_LANES + l);
    assign pair_hydrophone = 3'(2 * int'(mac_select) + l);
    assign lane_tap = fir_hydrophone[0] ? tap_rdata[fir_hydrophone[1]][31:0] : tap_rdata[fir_hydrophone[1]][63:32];
    assign round_hydrophone = 3'(int'(error_round) * MAC_LANES + l);
    assign lane_sample = hydrophone_sample[round_hydrophone];

    always_comb begin
      lane_a = lane_tap;
      lane_b = ref_rdata[63:32];
      if (mac_lag) begin
        lane_a = history_newer;
        lane_b = reference_sample;
      end else if (mac_correlation) begin
        lane_a = residual[pair_hydrophone];
      end
    end

    mac_lane u_lane (
      .clk    (clk_filter),
      .rst_n  (dsp_rst_n),
      .load   (mac_load[l]),
      .first  (mac_first),
      .lag    (mac_lag),
      .a      (lane_a),
      .b      (lane_b),
      .sample (lane_sample),
      .acc_re (acc_re[l]),
      .acc_im (acc_im[l]),
      .error  (lane_error[l])
    );
  end

  // residuals e of the set, written at the end of each FIR round
  always_ff @(posedge clk_filter) begin
    if (error_write) begin
      for (int i = 0; i < HYDROPHONES; i++) begin
        for (int l = 0; l < MAC_LANES; l++) begin
          if (int'(error_round) * MAC_LANES + l == i) begin
            residual[i] <= lane_error[l];
          end
        end
      end
    end
  end

  // u_res0 to u_res5: row g*256 + k holds r_k of hydrophones 4g to 4g+3
  logic         res_read;
  logic [8:0]   res_read_addr;
  logic         res_write;
  logic [8:0]   res_write_addr;
  logic [3:0]   res_write_lanes;
  logic         res_track;
  logic         res_clear;
  logic [191:0] res_rdata;
  logic [191:0] res_result;
  logic [191:0] res_wdata;
  logic [191:0] res_mask;

  always_ff @(posedge clk_update or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      res_read <= 1'b0;
      res_write <= 1'b0;
      res_track <= 1'b0;
    end else begin
      res_read <= res_read_next;
      res_write <= res_write_next;
      res_track <= res_track_next;
    end
  end

  always_ff @(posedge clk_update) begin
    res_read_addr <= res_read_addr_next;
    res_write_addr <= res_write_addr_next;
    res_write_lanes <= res_write_lanes_next;
    res_clear <= res_clear_next;
  end

  for (genvar i = 0; i < 4; i++) begin : g_res_mask
    assign res_mask[48*i +: 48] = {48{res_write_lanes[i]}};
  end

  // the clear writes zero rows through the lane results
  assign res_wdata = res_clear ? '0 : res_result;

  sram_2p_512x32 u_res0 (
    .clk          (clk_update),
    .read_enable  (res_read),
    .read_addr    (res_read_addr),
    .rdata        (res_rdata[31:0]),
    .write_enable (res_write),
    .write_addr   (res_write_addr),
    .wdata        (res_wdata[31:0]),
    .mask         (res_mask[31:0])
  );

  sram_2p_512x32 u_res1 (
    .clk          (clk_update),
    .read_enable  (res_read),
    .read_addr    (res_read_addr),
    .rdata        (res_rdata[63:32]),
    .write_enable (res_write),
    .write_addr   (res_write_addr),
    .wdata        (res_wdata[63:32]),
    .mask         (res_mask[63:32])
  );

  sram_2p_512x32 u_res2 (
    .clk          (clk_update),
    .read_enable  (res_read),
    .read_addr    (res_read_addr),
    .rdata        (res_rdata[95:64]),
    .write_enable (res_write),
    .write_addr   (res_write_addr),
    .wdata        (res_wdata[95:64]),
    .mask         (res_mask[95:64])
  );

  sram_2p_512x32 u_res3 (
    .clk          (clk_update),
    .read_enable  (res_read),
    .read_addr    (res_read_addr),
    .rdata        (res_rdata[127:96]),
    .write_enable (res_write),
    .write_addr   (res_write_addr),
    .wdata        (res_wdata[127:96]),
    .mask         (res_mask[127:96])
  );

  sram_2p_512x32 u_res4 (
    .clk          (clk_update),
    .read_enable  (res_read),
    .read_addr    (res_read_addr),
    .rdata        (res_rdata[159:128]),
    .write_enable (res_write),
    .write_addr   (res_write_addr),
    .wdata        (res_wdata[159:128]),
    .mask         (res_mask[159:128])
  );

  sram_2p_512x32 u_res5 (
    .clk          (clk_update),
    .read_enable  (res_read),
    .read_addr    (res_read_addr),
    .rdata        (res_rdata[191:160]),
    .write_enable (res_write),
    .write_addr   (res_write_addr),
    .wdata        (res_wdata[191:160]),
    .mask         (res_mask[191:160])
  );

  // update lanes, lane i for hydrophone 4g + i
  logic [7:0]  step_valid;
  logic [7:0]  step_negative;
  logic [31:0] step_exponent;

  for (genvar i = 0; i < 4; i++) begin : g_update
    update_lane u_lane (
      .clk              (clk_update),
      .lambda_shift     (settings.lambda_shift),
      .forget           (lane_forget[i]),
      .column           (lane_column),
      .entry            (res_rdata[48*i +: 48]),
      .lag              (ref_rdata[31:0]),
      .conjugate        (lane_conjugate),
      .step_re_valid    (step_valid[2*i]),
      .step_re_negative (step_negative[2*i]),
      .step_re_exponent (step_exponent[8*i +: 4]),
      .step_im_valid    (step_valid[2*i+1]),
      .step_im_negative (step_negative[2*i+1]),
      .step_im_exponent (step_exponent[8*i+4 +: 4]),
      .term             ({acc_re[i%2][32:15], acc_im[i%2][32:15]}),
      .result           (res_result[48*i +: 48])
    );
  end

  dcd_control u_dcd_control (
    .clk           (clk_update),
    .rst_n         (dsp_rst_n),
    .step_exp      (settings.step_exp),
    .step_bits     (settings.step_bits),
    .lag0          (lag0),
    .row_valid     (res_write && res_track),
    .row_address   (res_write_addr),
    .row           (res_result),
    .coordinate_0  (coordinate_0),
    .coordinate_1  (coordinate_1),
    .fetch         (fetch),
    .fetch_group   (fetch_group),
    .fetched       (fetched),
    .fetched_row   (res_rdata),
    .coordinate    (coordinate),
    .step_valid    (step_valid),
    .step_negative (step_negative),
    .step_exponent (step_exponent),
    .tap0_rdata    (tap_rdata[0]),
    .tap1_rdata    (tap_rdata[1]),
    .tap0_wdata    (tap_updated[0]),
    .tap1_wdata    (tap_updated[1])
  );

  // every memory access happens with its region's clock running
  ref_access_gated: assert property (@(posedge clk_dsp) disable iff (!dsp_rst_n)
    ref_enable |-> gate_filter_en);

  tap_access_gated: assert property (@(posedge clk_dsp) disable iff (!dsp_rst_n)
    tap_enable != 2'b00 |-> gate_filter_en);

  res_access_gated: assert property (@(posedge clk_dsp) disable iff (!dsp_rst_n)
    res_read || res_write |-> gate_update_en);

  // resampler, equalizer and u_eqs
  logic        eq_out_valid;
  logic [31:0] eq_out_data;

  eq_region u_eq_region (
    .clk        (clk_equalizer),
    .rst_n      (dsp_rst_n),
    .settings   (settings),
    .clear      (eq_clear),
    .clear_done (eq_clear_done),
    .res_write  (eq_res_write),
    .res_index  (eq_res_index),
    .res_data   (eq_res_data),
    .start      (eq_start),
    .busy       (eq_busy),
    .out_valid  (eq_out_valid),
    .out_data   (eq_out_data)
  );

  // soft symbol output

  symbol_fifo u_symbol_fifo (
    .clk             (clk_dsp),
    .rst_n           (dsp_rst_n),
    .in_valid        (eq_out_valid),
    .in_data         (eq_out_data),
    .sym_valid       (sym_valid),
    .sym_data        (sym_data),
    .sym_ready       (sym_ready),
    .dropped_symbols (dropped_symbols)
  );

endmodule
