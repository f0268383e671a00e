module ire_leaf (
  input  logic         clk,
  input  logic         scan_en,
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

  logic gclk_bcast;

  // leaf and capture registers sit beside the partition's pin field
  always_ff @(posedge clk) begin
    part_rst_n <= root_rst_n;
    if (!root_rst_n) begin
      bcast_valid        <= 1'b0;
      capture_psum_valid <= 1'b0;
      capture_part_ready <= 1'b0;
      capture_psum_ready <= 1'b0;
    end else begin
      bcast_valid        <= root_valid;
      capture_psum_valid <= psum_valid;
      capture_part_ready <= part_ready;
      capture_psum_ready <= psum_ready;
    end
  end

  always_ff @(posedge clk) begin
    capture_psum_data <= psum_data;
  end

  // broadcast word
  // the partition reads kind and data only under bcast_valid, so they load
  // only with a valid beat and hold in between
  ire_clock_gate u_gate_bcast (
    .clk     (clk),
    .enable  (root_valid),
    .rst_n   (root_rst_n),
    .scan_en (scan_en),
    .gclk    (gclk_bcast)
  );

  always_ff @(posedge gclk_bcast) begin
    if (!root_rst_n) begin
      bcast_kind <= 2'd0;
    end else begin
      bcast_kind <= root_kind;
    end
    bcast_data <= root_data;
  end

endmodule
