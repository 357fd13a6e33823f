module settings_crossing
  import garonne_pkg::*;
(
  // register side
  input  logic      clk_reg,
  input  logic      reg_rst_n,
  input  settings_t settings_reg,
  input  logic      settings_write,
  output status_t   status_reg,
  output logic      pending,

  // clk_dsp side
  input  logic      clk_dsp,
  input  logic      dsp_rst_n,
  input  logic      boundary,
  input  status_t   status_dsp,
  output settings_t settings_dsp,
  output logic      settings_load
);

  // The toggles take one synchronizer stage more than the far side's reset.
  // A far reset returns a toggle to 0, and the extra stage makes the clear
  // arrive no later than that change, so it is never taken for a transfer.
  localparam int TOGGLE_STAGES = 3;

  // far side out of reset, each in its own clock
  logic dsp_running;
  logic reg_running;

  synchronizer u_dsp_running (.clk(clk_reg), .rst_n(reg_rst_n), .d(dsp_rst_n), .q(dsp_running));
  synchronizer u_reg_running (.clk(clk_dsp), .rst_n(dsp_rst_n), .d(reg_rst_n), .q(reg_running));

  // request and acknowledge toggles
  logic request;
  logic acknowledge;
  logic request_dsp;
  logic acknowledge_reg;

  synchronizer #(.STAGES(TOGGLE_STAGES)) u_request (
    .clk   (clk_dsp),
    .rst_n (dsp_rst_n),
    .d     (request),
    .q     (request_dsp)
  );

  synchronizer #(.STAGES(TOGGLE_STAGES)) u_acknowledge (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_reg)
  );

  // register side
  // offer and snapshot have no reset, so neither changes under a far reset
  settings_t offer;
  status_t   snapshot;
  logic      waiting;
  logic      start;
  logic      done;
  logic      dirty;
  logic      carrying;

  assign start = dsp_running && !waiting && acknowledge_reg == request;
  assign done = dsp_running && waiting && acknowledge_reg == request;

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      waiting <= 1'b0;
      status_reg <= '0;
    end else if (!dsp_running) begin
      request <= 1'b0;
      waiting <= 1'b0;
    end else if (start) begin
      request <= !request;
      waiting <= 1'b1;
    end else if (done) begin
      waiting <= 1'b0;
      status_reg <= snapshot;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (start) begin
      offer <= settings_reg;
    end
  end

  // writes not yet loaded: since the transfer in flight started, and carried by it
  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      dirty <= 1'b0;
      carrying <= 1'b0;
    end else if (!dsp_running) begin
      dirty <= dirty || carrying || settings_write;
      carrying <= 1'b0;
    end else if (start) begin
      dirty <= 1'b0;
      carrying <= dirty || settings_write;
    end else if (done) begin
      dirty <= dirty || settings_write;
      carrying <= 1'b0;
    end else begin
      dirty <= dirty || settings_write;
    end
  end

  assign pending = dirty || carrying;

  // clk_dsp side
  logic load;

  assign load = reg_running && boundary && request_dsp != acknowledge;

  always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      acknowledge <= 1'b0;
      settings_dsp <= SETTINGS_RESET;
      settings_load <= 1'b0;
    end else begin
      settings_load <= load;
      if (!reg_running) begin
        acknowledge <= 1'b0;
      end else if (load) begin
        acknowledge <= !acknowledge;
        settings_dsp <= offer;
      end
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (load) begin
      snapshot <= status_dsp;
    end
  end

  // rules
  offer_held_in_flight: assert property (@(posedge clk_reg) disable iff (!reg_rst_n)
    request != acknowledge_reg |=> $stable(offer));

  load_at_boundary: assert property (@(posedge clk_dsp) disable iff (!dsp_rst_n)
    settings_load |-> $past(boundary));

endmodule
