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

  // canceller: sequencer, MAC lanes, update lanes, DCD control, u_ref, u_tap0, u_tap1, u_res0 to u_res5
  // residuals of a finished sample go to the equalizer region one word a cycle
  logic        eq_start;
  logic        eq_clear;
  logic        eq_busy;
  logic        eq_clear_done;
  logic        eq_res_write;
  logic [2:0]  eq_res_index;
  logic [31:0] eq_res_data;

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
  logic [15:0] dropped_symbols;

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
