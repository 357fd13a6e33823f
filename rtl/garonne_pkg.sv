package garonne_pkg;

  // register addresses, word index on reg_addr
  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_CONTROL      = 8'h01;
  localparam logic [7:0] ADDR_DCD          = 8'h02;
  localparam logic [7:0] ADDR_LAG_FLOOR    = 8'h03;
  localparam logic [7:0] ADDR_RATE         = 8'h04;
  localparam logic [7:0] ADDR_EQ           = 8'h05;
  localparam logic [7:0] ADDR_SETS         = 8'h10;
  localparam logic [7:0] ADDR_DROPPED_SETS = 8'h11;
  localparam logic [7:0] ADDR_DROPPED_SYMS = 8'h12;
  localparam logic [7:0] ADDR_CYCLES       = 8'h13;
  localparam logic [7:0] ADDR_STATUS       = 8'h14;

  localparam logic [31:0] ID_VALUE = 32'h0053_4943;

  // settings as held by the shadows on clk_dsp
  typedef struct packed {
    logic        cancel_en;
    logic        adapt_en;
    logic        eq_adapt_en;
    logic        out_residual;
    logic [1:0]  nu;
    logic [3:0]  lambda_shift;
    logic [3:0]  step_exp;
    logic [3:0]  step_bits;
    logic [15:0] lag_floor;
    logic [23:0] rate;
    logic [3:0]  eq_mu_shift;
  } settings_t;

  // register reset values, also those of the clk_dsp shadows
  localparam settings_t SETTINGS_RESET = '{
    cancel_en:    1'b1,
    adapt_en:     1'b1,
    eq_adapt_en:  1'b1,
    out_residual: 1'b0,
    nu:           2'd2,
    lambda_shift: 4'd9,
    step_exp:     4'd10,
    step_bits:    4'd12,
    lag_floor:    16'h0010,
    rate:         24'd0,
    eq_mu_shift:  4'd7
  };

  // status snapshot, counted on clk_dsp
  typedef struct packed {
    logic [15:0] sets;
    logic [15:0] dropped_sets;
    logic [15:0] dropped_symbols;
    logic [12:0] cycles_last;
    logic [12:0] cycles_max;
    logic        clear_done;
  } status_t;

  localparam int CHANNELS   = 9;
  localparam int HYDROPHONES = 8;
  localparam int TAPS       = 256;

endpackage
