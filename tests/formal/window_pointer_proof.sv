module window_pointer_proof (
  input logic         clk,
  input logic         rst_n,
  input logic [6:0]   width,
  input logic [11:0]  height,
  input logic [7:0]   clamp,
  input logic         start_slot,
  input logic         window_ready,
  input logic [11:0]  row,
  input logic [6:0]   column,
  input logic         pixel_taken,
  input logic         tap_write,
  input logic [4:0]   tap_address,
  input logic [45:0]  tap_data,
  input logic [45:0]  bias_word,
  input logic         load_valid,
  input logic         load_right,
  input logic [1:0]   load_word,
  input logic [2:0]   load_rows,
  input logic [63:0]  load_data [3]
);

  logic        shift;
  logic        decode;
  logic [3:0]  channel;
  logic        advance;
  logic [8:0]  mask;
  logic [7:0]  values [9];
  logic [7:0]  mutant_values [9];
  logic        bias_read;
  logic [3:0]  bias_channel;
  logic        out_valid;
  logic [3:0]  out_channel;
  logic [7:0]  out_value;

  ire_front_depthwise u_depthwise (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .width        (width),
    .height       (height),
    .clamp        (clamp),
    .start_slot   (start_slot),
    .window_ready (window_ready),
    .row          (row),
    .column       (column),
    .shift        (shift),
    .decode       (decode),
    .channel      (channel),
    .advance      (advance),
    .mask         (mask),
    .values       (values),
    .tap_write    (tap_write),
    .tap_address  (tap_address),
    .tap_data     (tap_data),
    .bias_read    (bias_read),
    .bias_channel (bias_channel),
    .bias_word    (bias_word),
    .out_valid    (out_valid),
    .out_channel  (out_channel),
    .out_value    (out_value),
    .pixel_taken  (pixel_taken)
  );

  ire_front_window u_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .load_valid (load_valid),
    .load_right (load_right),
    .load_word  (load_word),
    .load_rows  (load_rows),
    .load_data  (load_data),
    .shift      (shift),
    .decode     (decode),
    .channel    (channel),
    .advance    (advance),
    .mask       (mask),
    .values     (values)
  );

  ire_front_window_mutant u_mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .load_valid (load_valid),
    .load_right (load_right),
    .load_word  (load_word),
    .load_rows  (load_rows),
    .load_data  (load_data),
    .shift      (shift),
    .decode     (decode),
    .channel    (channel),
    .advance    (advance),
    .mask       (mask),
    .values     (mutant_values)
  );

  // environment: reset first, and no column load in the cycle of a shift, as the prefetch holds ready low while loading
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (u_mutant.pixel == u_window.pixel);
    end
    assume (!(shift && load_valid));
  end

  // the depthwise array multiplies values 0 to 4 after a decode without advance and values 5 to 8 after one with it
  logic decoded = 1'b0;
  logic decoded_second = 1'b0;
  always_ff @(posedge clk) begin
    decoded        <= decode && started;
    decoded_second <= advance;
  end

  always_comb begin
    if (started) begin
      for (int position = 0; position < 9; position++) begin
        if (decoded && (position >= 5 ? decoded_second : !decoded_second))
          assert (mutant_values[position] == values[position]);
      end
    end
  end

  // helpers for the induction: the columns agree, and the mutant pointer runs ahead by one channel in a second half
  always_comb begin
    if (started) begin
      assert (u_mutant.pixel == u_window.pixel);
      for (int position = 0; position < 9; position++) begin
        if (position != 3 || (decode && !advance))
          assert (u_mutant.pointer[position] == u_window.pointer[position]);
      end
      if (advance)
        assert (u_mutant.pointer[3] == u_window.pointer[3] + 4'(u_window.present[3]));
    end
  end

endmodule
