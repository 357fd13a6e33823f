module reg_port
  import garonne_pkg::*;
(
  input  logic        clk_reg,
  input  logic        reg_rst_n,

  // host port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // register set and status snapshot
  output settings_t   settings,
  output logic        settings_write,
  input  status_t     status,
  input  logic        pending
);

  // port registers
  logic        request;
  logic        write;
  logic [7:0]  addr;
  logic [23:0] wdata;

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge clk_reg) begin
    write <= reg_write;
    addr <= reg_addr;
    wdata <= reg_wdata[23:0];
  end

  // one access for each rise of the request
  logic access;

  assign access = request && !reg_ack;

  // read multiplexer
  logic [31:0] read_value;
  logic        writable;

  always_comb begin
    read_value = '0;
    writable = 1'b0;
    case (addr)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_CONTROL: begin
        read_value[0] = settings.cancel_en;
        read_value[1] = settings.adapt_en;
        read_value[2] = settings.eq_adapt_en;
        read_value[3] = settings.out_residual;
        writable = 1'b1;
      end
      ADDR_DCD: begin
        read_value[1:0] = settings.nu;
        read_value[7:4] = settings.lambda_shift;
        read_value[11:8] = settings.step_exp;
        read_value[15:12] = settings.step_bits;
        writable = 1'b1;
      end
      ADDR_LAG_FLOOR: begin
        read_value[15:0] = settings.lag_floor;
        writable = 1'b1;
      end
      ADDR_RATE: begin
        read_value[23:0] = settings.rate;
        writable = 1'b1;
      end
      ADDR_EQ: begin
        read_value[3:0] = settings.eq_mu_shift;
        writable = 1'b1;
      end
      ADDR_SETS: begin
        read_value[15:0] = status.sets;
      end
      ADDR_DROPPED_SETS: begin
        read_value[15:0] = status.dropped_sets;
      end
      ADDR_DROPPED_SYMS: begin
        read_value[15:0] = status.dropped_symbols;
      end
      ADDR_CYCLES: begin
        read_value[12:0] = status.cycles_last;
        read_value[28:16] = status.cycles_max;
      end
      ADDR_STATUS: begin
        read_value[0] = status.clear_done;
        read_value[1] = pending;
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  // acknowledge and read data
  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (access) begin
      reg_ack <= 1'b1;
      reg_rdata <= write ? '0 : read_value;
    end else if (!request) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end
  end

  // register writes
  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      settings <= SETTINGS_RESET;
      settings_write <= 1'b0;
    end else begin
      settings_write <= access && write && writable;
      if (access && write) begin
        case (addr)
          ADDR_CONTROL: begin
            settings.cancel_en <= wdata[0];
            settings.adapt_en <= wdata[1];
            settings.eq_adapt_en <= wdata[2];
            settings.out_residual <= wdata[3];
          end
          ADDR_DCD: begin
            settings.nu <= wdata[1:0];
            settings.lambda_shift <= wdata[7:4];
            settings.step_exp <= wdata[11:8];
            settings.step_bits <= wdata[15:12];
          end
          ADDR_LAG_FLOOR: begin
            settings.lag_floor <= wdata[15:0];
          end
          ADDR_RATE: begin
            settings.rate <= wdata[23:0];
          end
          ADDR_EQ: begin
            settings.eq_mu_shift <= wdata[3:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // rules
  read_data_only_with_ack: assert property (@(posedge clk_reg) disable iff (!reg_rst_n)
    !reg_ack |-> reg_rdata == '0);

  ack_waits_for_request_low: assert property (@(posedge clk_reg) disable iff (!reg_rst_n)
    reg_ack && request |=> reg_ack);

endmodule
