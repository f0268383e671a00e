module ire_part #(
  parameter int unsigned N = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   part_id,
  input  logic         bcast_valid,
  input  logic [1:0]   bcast_kind,
  input  logic [127:0] bcast_data,
  output logic         psum_valid,
  output logic [47:0]  psum_data,
  output logic         part_ready,
  output logic         psum_ready,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  logic         reset_n;

  logic         layer_start;
  logic         drain;
  logic         proj_wgt_write;
  logic [4:0]   proj_wgt_address;
  logic [63:0]  proj_wgt_data;
  logic         dw_valid;
  logic         dw_ready;
  logic [15:0]  dw_bitmap;
  logic [127:0] dw_values;

  // reset input register
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  ire_front #(
    .N (N)
  ) u_front (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .part_id          (part_id),
    .test_mode        (test_mode),
    .bcast_valid      (bcast_valid),
    .bcast_kind       (bcast_kind),
    .bcast_data       (bcast_data),
    .part_ready       (part_ready),
    .layer_start      (layer_start),
    .drain            (drain),
    .proj_wgt_write   (proj_wgt_write),
    .proj_wgt_address (proj_wgt_address),
    .proj_wgt_data    (proj_wgt_data),
    .dw_valid         (dw_valid),
    .dw_ready         (dw_ready),
    .dw_bitmap        (dw_bitmap),
    .dw_values        (dw_values)
  );

  ire_back #(
    .N (N)
  ) u_back (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .layer_start      (layer_start),
    .drain            (drain),
    .proj_wgt_write   (proj_wgt_write),
    .proj_wgt_address (proj_wgt_address),
    .proj_wgt_data    (proj_wgt_data),
    .dw_valid         (dw_valid),
    .dw_ready         (dw_ready),
    .dw_bitmap        (dw_bitmap),
    .dw_values        (dw_values),
    .psum_valid       (psum_valid),
    .psum_data        (psum_data),
    .psum_ready       (psum_ready)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
