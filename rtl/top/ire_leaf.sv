module ire_leaf (
  input  logic         clk,
  input  logic         root_rst_n,
  input  logic         root_valid,
  input  logic [1:0]   root_kind,
  input  logic [127:0] root_data,
  output logic         part_rst_n,
  output logic         bcast_valid,
  output logic [1:0]   bcast_kind,
  output logic [127:0] bcast_data,
  input  logic         psum_valid,
  input  logic [47:0]  psum_data,
  input  logic         part_ready,
  input  logic         psum_ready,
  output logic         capture_psum_valid,
  output logic [47:0]  capture_psum_data,
  output logic         capture_part_ready,
  output logic         capture_psum_ready
);

  // leaf and capture registers sit beside the partition's pin field
  always_ff @(posedge clk) begin
    part_rst_n <= root_rst_n;
    if (!root_rst_n) begin
      bcast_valid        <= 1'b0;
      bcast_kind         <= 2'd0;
      capture_psum_valid <= 1'b0;
      capture_part_ready <= 1'b0;
      capture_psum_ready <= 1'b0;
    end else begin
      bcast_valid        <= root_valid;
      bcast_kind         <= root_kind;
      capture_psum_valid <= psum_valid;
      capture_part_ready <= part_ready;
      capture_psum_ready <= psum_ready;
    end
  end

  always_ff @(posedge clk) begin
    bcast_data        <= root_data;
    capture_psum_data <= psum_data;
  end

endmodule
