module ire_back #(
  parameter int unsigned N = 8,
  parameter int unsigned QUEUE_DEPTH = 8,
  parameter int unsigned PSUM_SLOTS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         layer_start,
  input  logic         drain,
  input  logic         proj_wgt_write,
  input  logic [4:0]   proj_wgt_address,
  input  logic [63:0]  proj_wgt_data,
  input  logic         dw_valid,
  output logic         dw_ready,
  input  logic [15:0]  dw_bitmap,
  input  logic [127:0] dw_values,
  output logic         psum_valid,
  output logic [47:0]  psum_data,
  output logic         psum_ready
);

  logic         psum_slot;

  logic         pixel_valid;
  logic         pixel_take;
  logic [15:0]  pixel_bitmap;
  logic [127:0] pixel_values;

  logic         weight_read;
  logic [4:0]   weight_address;
  logic         writeback_free;
  logic         writeback_reserve;
  logic         finish;
  logic [383:0] sums;

  logic         store_enable;
  logic         store_write;
  logic [6:0]   store_address;
  logic [63:0]  store_write_data;

  logic         memory_enable;
  logic         memory_write;
  logic [6:0]   memory_address;
  logic [63:0]  memory_write_data;
  logic [63:0]  memory_read_data;

  // port schedule: weight reads when low, partial-sum traffic when high
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      psum_slot <= 1'b0;
    end else begin
      psum_slot <= !psum_slot;
    end
  end

  ire_dw_queue #(
    .DEPTH (QUEUE_DEPTH),
    .WIDTH (144)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (layer_start),
    .push_valid (dw_valid),
    .push_ready (dw_ready),
    .push_data  ({dw_bitmap, dw_values}),
    .pop_valid  (pixel_valid),
    .pop        (pixel_take),
    .pop_data   ({pixel_bitmap, pixel_values})
  );

  ire_project #(
    .N (N)
  ) u_project (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .clear             (layer_start),
    .psum_slot         (psum_slot),
    .pixel_valid       (pixel_valid),
    .pixel_take        (pixel_take),
    .pixel_bitmap      (pixel_bitmap),
    .pixel_values      (pixel_values),
    .weight_read       (weight_read),
    .weight_address    (weight_address),
    .weight_data       (memory_read_data),
    .writeback_free    (writeback_free),
    .writeback_reserve (writeback_reserve),
    .finish            (finish),
    .sums              (sums)
  );

  ire_psum_store #(
    .PSUM_SLOTS (PSUM_SLOTS)
  ) u_store (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .clear            (layer_start),
    .psum_slot        (psum_slot),
    .port_taken       (proj_wgt_write),
    .reserve          (writeback_reserve),
    .writeback_free   (writeback_free),
    .finish           (finish),
    .sums             (sums),
    .store_enable     (store_enable),
    .store_write      (store_write),
    .store_address    (store_address),
    .store_write_data (store_write_data),
    .read_data        (memory_read_data),
    .drain            (drain),
    .psum_valid       (psum_valid),
    .psum_data        (psum_data),
    .psum_ready       (psum_ready)
  );

  // weight loads between layers take the port in either slot
  always_comb begin
    if (proj_wgt_write) begin
      memory_enable = 1'b1;
      memory_write = 1'b1;
      memory_address = {2'b00, proj_wgt_address};
      memory_write_data = proj_wgt_data;
    end else if (psum_slot) begin
      memory_enable = store_enable;
      memory_write = store_write;
      memory_address = store_address;
      memory_write_data = store_write_data;
    end else begin
      memory_enable = weight_read;
      memory_write = 1'b0;
      memory_address = {2'b00, weight_address};
      memory_write_data = store_write_data;
    end
  end

  ire_sram_128x64 u_memory (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data)
  );

  weight_write_between_reads: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) proj_wgt_write |-> psum_slot || !weight_read
  );

endmodule
