// rst_dsp_n, once low, stays low for at least 3 clk_fe edges and then 3 clk_dsp edges; its minimum low
// time of 500 ns spans 6 clk_fe edges, and 30 clk_dsp edges after the third of them
module reset_length (
  input            clk_fe,
  input            clk_dsp,
  input            rst_dsp_n,
  output reg [1:0] fe_edges,
  output reg [1:0] dsp_edges
);

  reg rst_before;
  reg fe_before;
  reg dsp_before;

  initial begin
    rst_before = 1'b1;
    fe_before = 1'b0;
    dsp_before = 1'b0;
    fe_edges = 2'd0;
    dsp_edges = 2'd0;
  end

  always @($global_clock) begin
    rst_before <= rst_dsp_n;
    fe_before <= clk_fe;
    dsp_before <= clk_dsp;
    if (rst_dsp_n) begin
      fe_edges <= 2'd0;
      dsp_edges <= 2'd0;
    end else begin
      if (clk_fe && !fe_before && !rst_before && fe_edges != 2'd3) begin
        fe_edges <= fe_edges + 2'd1;
      end
      if (clk_dsp && !dsp_before && !rst_before && fe_edges == 2'd3 && dsp_edges != 2'd3) begin
        dsp_edges <= dsp_edges + 2'd1;
      end
    end
  end

  always @* begin
    if (rst_dsp_n && !rst_before) begin
      assume (fe_edges == 2'd3 && dsp_edges == 2'd3);
    end
  end

endmodule
