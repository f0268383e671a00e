module ire_bcast_root (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sequencer_valid,
  input  logic [1:0]   sequencer_kind,
  input  logic [127:0] sequencer_data,
  input  logic         weight_valid,
  input  logic [127:0] weight_data,
  output logic         root_rst_n,
  output logic         root_valid,
  output logic [1:0]   root_kind,
  output logic [127:0] root_data
);

  localparam logic [1:0] KIND_WEIGHT = 2'd1;

  // weight beats come only between layers and sequencer beats only during one
  // the reset stage copies its input, so an unknown reset stays unknown
  always_ff @(posedge clk) begin
    root_rst_n <= rst_n;
    if (!rst_n) begin
      root_valid <= 1'b0;
      root_kind  <= 2'd0;
    end else begin
      root_valid <= sequencer_valid | weight_valid;
      root_kind  <= sequencer_valid ? sequencer_kind : KIND_WEIGHT;
    end
  end

  always_ff @(posedge clk) begin
    root_data <= sequencer_valid ? sequencer_data : weight_data;
  end

  single_source : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(sequencer_valid & weight_valid));

endmodule
