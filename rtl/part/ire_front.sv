module ire_front #(
  parameter int unsigned N = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   part_id,
  input  logic         test_mode,
  input  logic         bcast_valid,
  input  logic [1:0]   bcast_kind,
  input  logic [127:0] bcast_data,
  output logic         part_ready,
  output logic         layer_start,
  output logic         drain,
  output logic         proj_wgt_write,
  output logic [4:0]   proj_wgt_address,
  output logic [63:0]  proj_wgt_data,
  output logic         dw_valid,
  input  logic         dw_ready,
  output logic [15:0]  dw_bitmap,
  output logic [127:0] dw_values
);

  localparam logic [1:0] KIND_PIXEL   = 2'd0;
  localparam logic [1:0] KIND_WEIGHT  = 2'd1;
  localparam logic [1:0] KIND_COMMAND = 2'd2;
  localparam logic [3:0] OPCODE_LAYER = 4'd1;
  localparam logic [3:0] OPCODE_STEP  = 4'd2;
  localparam logic [3:0] OPCODE_DRAIN = 4'd3;

  logic         beat_valid;
  logic [1:0]   beat_kind;
  logic [127:0] beat_data;

  logic         command;
  logic         layer_load;
  logic         step_valid;
  logic         step_pixel;
  logic         weight_beat;
  logic [2:0]   weight_memory;
  logic [6:0]   weight_address_in;

  logic [6:0]   width;
  logic [11:0]  height;
  logic [7:0]   expansion_clamp;
  logic [7:0]   depthwise_clamp;

  logic         weight_write [4];
  logic [6:0]   weight_address;
  logic [63:0]  weight_data;

  logic         phase;

  logic         gclk_layer;
  logic         gclk_weight;

  logic         expansion_start;
  logic [127:0] expansion_pixel;
  logic         expansion_ready;
  logic         expansion_bias_read;
  logic [3:0]   expansion_bias_channel;
  logic         expansion_out_valid;
  logic [3:0]   expansion_out_channel;
  logic [7:0]   expansion_out_value;

  logic [45:0]  bias_word;

  logic         encoded_valid;
  logic [15:0]  encoded_bitmap;
  logic [127:0] encoded_values;
  logic         encoded_done;

  logic         bank_write;
  logic [1:0]   bank_write_bank;
  logic [7:0]   bank_write_address;
  logic [63:0]  bank_write_data;
  logic [11:0]  written_row;
  logic [6:0]   written_column;

  logic [2:0]   read_rows;
  logic [1:0]   read_base;
  logic [7:0]   read_address;
  logic [63:0]  row_data [3];
  logic         load_valid;
  logic         load_right;
  logic [1:0]   load_word;
  logic [2:0]   load_rows;
  logic         window_ready;
  logic [11:0]  window_row;
  logic [6:0]   window_column;

  logic         window_shift;
  logic         window_decode;
  logic [3:0]   window_channel;
  logic         window_advance;
  logic [8:0]   window_mask;
  logic [7:0]   window_values [9];

  logic         depthwise_bias_read;
  logic [3:0]   depthwise_bias_channel;
  logic         depthwise_out_valid;
  logic [3:0]   depthwise_out_channel;
  logic [7:0]   depthwise_out_value;

  // broadcast input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= bcast_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_kind <= bcast_kind;
    beat_data <= bcast_data;
  end

  // decode
  always_comb begin
    command           = beat_valid && beat_kind == KIND_COMMAND;
    layer_load        = command && beat_data[3:0] == OPCODE_LAYER;
    step_pixel        = beat_valid && beat_kind == KIND_PIXEL;
    step_valid        = step_pixel || (command && beat_data[3:0] == OPCODE_STEP);
    weight_beat       = beat_valid && beat_kind == KIND_WEIGHT && beat_data[7'd80 + 7'(part_id)];
    weight_memory     = beat_data[74:72];
    weight_address_in = beat_data[70:64];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layer_start <= 1'b0;
      drain       <= 1'b0;
    end else begin
      layer_start <= layer_load;
      drain       <= command && beat_data[3:0] == OPCODE_DRAIN;
    end
  end

  // layer state
  ire_clock_gate u_gate_layer (
    .clk     (clk),
    .enable  (layer_load),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (gclk_layer)
  );

  always_ff @(posedge gclk_layer) begin
    if (!rst_n) begin
      width           <= '0;
      height          <= '0;
      expansion_clamp <= '0;
      depthwise_clamp <= '0;
    end else begin
      width           <= beat_data[10:4];
      height          <= beat_data[22:11];
      expansion_clamp <= beat_data[30:23];
      depthwise_clamp <= beat_data[38:31];
    end
  end

  // weight words; memories 1 to 3 keep addresses 0 to 31 only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int memory = 0; memory < 4; memory++) begin
        weight_write[memory] <= 1'b0;
      end
    end else begin
      for (int memory = 0; memory < 4; memory++) begin
        weight_write[memory] <= weight_beat
                             && weight_memory == 3'(memory)
                             && (memory == 0 || weight_address_in < 7'd32);
      end
    end
  end

  // weight_beat has no earlier source than the input registers; its bit select on part_id
  // is static
  ire_clock_gate u_gate_weight (
    .clk     (clk),
    .enable  (weight_beat),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .gclk    (gclk_weight)
  );

  always_ff @(posedge gclk_weight) begin
    weight_address <= weight_address_in;
    weight_data    <= beat_data[63:0];
  end

  assign proj_wgt_write   = weight_write[1];
  assign proj_wgt_address = weight_address[4:0];
  assign proj_wgt_data    = weight_data;

  // slot phase: the expansion and the depthwise array both begin on even cycles, so expansion
  // bias reads fall on even cycles and depthwise bias reads on odd ones; banks write on even
  // cycles and read on odd ones
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  ire_front_steps u_steps (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .layer_load      (layer_load),
    .width           (width),
    .step_valid      (step_valid),
    .step_pixel      (step_pixel),
    .step_data       (beat_data),
    .start_slot      (phase),
    .window_advance  (window_shift),
    .expansion_ready (expansion_ready),
    .window_row      (window_row),
    .window_column   (window_column),
    .expansion_start (expansion_start),
    .expansion_pixel (expansion_pixel),
    .part_ready      (part_ready)
  );

  ire_front_expansion #(
    .N (N)
  ) u_expansion (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (expansion_start),
    .pixel          (expansion_pixel),
    .ready          (expansion_ready),
    .weight_write   (weight_write[0]),
    .weight_address (weight_address),
    .weight_data    (weight_data),
    .bias_read      (expansion_bias_read),
    .bias_channel   (expansion_bias_channel),
    .bias_word      (bias_word),
    .clamp          (expansion_clamp),
    .out_valid      (expansion_out_valid),
    .out_channel    (expansion_out_channel),
    .out_value      (expansion_out_value)
  );

  // biases and requantizer parameters: expansion channel e at e, depthwise channel e at 16 + e
  ire_sram_32x46 u_biases (
    .clk        (clk),
    .enable     (weight_write[3] || expansion_bias_read || depthwise_bias_read),
    .write      (weight_write[3]),
    .address    (weight_write[3] ? weight_address[4:0] : {depthwise_bias_read, expansion_bias_read ? expansion_bias_channel : depthwise_bias_channel}),
    .write_data (weight_data[45:0]),
    .read_data  (bias_word)
  );

  ire_front_sparse_encoder u_expansion_encoder (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (expansion_out_valid),
    .in_channel (expansion_out_channel),
    .in_value   (expansion_out_value),
    .out_valid  (encoded_valid),
    .out_ready  (encoded_done),
    .out_bitmap (encoded_bitmap),
    .out_values (encoded_values)
  );

  ire_front_bank_writer u_bank_writer (
    .clk            (clk),
    .rst_n          (rst_n),
    .layer_load     (layer_load),
    .width          (width),
    .write_slot     (!phase),
    .pixel_valid    (encoded_valid),
    .pixel_bitmap   (encoded_bitmap),
    .pixel_values   (encoded_values),
    .pixel_done     (encoded_done),
    .write_enable   (bank_write),
    .write_bank     (bank_write_bank),
    .write_address  (bank_write_address),
    .write_data     (bank_write_data),
    .written_row    (written_row),
    .written_column (written_column)
  );

  ire_front_row_banks u_row_banks (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (bank_write),
    .write_bank    (bank_write_bank),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .read_rows     (read_rows),
    .read_base     (read_base),
    .read_address  (read_address),
    .row_data      (row_data)
  );

  ire_front_prefetch u_prefetch (
    .clk            (clk),
    .rst_n          (rst_n),
    .layer_load     (layer_load),
    .width          (width),
    .height         (height),
    .read_slot      (phase),
    .advance        (window_shift),
    .written_row    (written_row),
    .written_column (written_column),
    .read_rows      (read_rows),
    .read_base      (read_base),
    .read_address   (read_address),
    .load_valid     (load_valid),
    .load_right     (load_right),
    .load_word      (load_word),
    .load_rows      (load_rows),
    .ready          (window_ready),
    .row            (window_row),
    .column         (window_column)
  );

  ire_front_window u_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .load_valid (load_valid),
    .load_right (load_right),
    .load_word  (load_word),
    .load_rows  (load_rows),
    .load_data  (row_data),
    .shift      (window_shift),
    .decode     (window_decode),
    .channel    (window_channel),
    .advance    (window_advance),
    .mask       (window_mask),
    .values     (window_values)
  );

  ire_front_depthwise u_depthwise (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .width        (width),
    .height       (height),
    .clamp        (depthwise_clamp),
    .start_slot   (phase),
    .window_ready (window_ready),
    .row          (window_row),
    .column       (window_column),
    .shift        (window_shift),
    .decode       (window_decode),
    .channel      (window_channel),
    .advance      (window_advance),
    .mask         (window_mask),
    .values       (window_values),
    .tap_write    (weight_write[2]),
    .tap_address  (weight_address[4:0]),
    .tap_data     (weight_data[45:0]),
    .bias_read    (depthwise_bias_read),
    .bias_channel (depthwise_bias_channel),
    .bias_word    (bias_word),
    .out_valid    (depthwise_out_valid),
    .out_channel  (depthwise_out_channel),
    .out_value    (depthwise_out_value),
    .pixel_taken  (dw_valid && dw_ready)
  );

  ire_front_sparse_encoder u_depthwise_encoder (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (depthwise_out_valid),
    .in_channel (depthwise_out_channel),
    .in_value   (depthwise_out_value),
    .out_valid  (dw_valid),
    .out_ready  (dw_ready),
    .out_bitmap (dw_bitmap),
    .out_values (dw_values)
  );

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(expansion_bias_read && depthwise_bias_read));

endmodule
