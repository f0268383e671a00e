module ire_front_depthwise (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [6:0]   width,
  input  logic [11:0]  height,
  input  logic [7:0]   clamp,
  input  logic         start_slot,
  input  logic         window_ready,
  input  logic [11:0]  row,
  input  logic [6:0]   column,
  output logic         shift,
  output logic         decode,
  output logic [3:0]   channel,
  output logic         advance,
  output logic [8:0]   mask,
  input  logic [7:0]   values [9],
  input  logic         tap_write,
  input  logic [4:0]   tap_address,
  input  logic [45:0]  tap_data,
  output logic         bias_read,
  output logic [3:0]   bias_channel,
  input  logic [45:0]  bias_word,
  output logic         out_valid,
  output logic [3:0]   out_channel,
  output logic [7:0]   out_value,
  input  logic         pixel_taken
);

  logic               busy;
  logic [4:0]         count;
  logic               start_free;
  logic [1:0]         in_flight;
  logic               edge_left;
  logic               edge_right;
  logic               edge_top;
  logic               edge_bottom;
  logic               tap_read;
  logic [4:0]         tap_read_address;
  logic [45:0]        tap_read_data;
  logic [39:0]        tap_word;

  logic               multiply_valid;
  logic               multiply_second;
  logic [3:0]         multiply_channel;
  logic               product_valid;
  logic               product_second;
  logic [3:0]         product_channel;
  logic signed [15:0] product [5];
  logic signed [15:0] product_next [5];

  logic               sum_valid;
  logic [3:0]         sum_channel;
  logic signed [19:0] sum;
  logic signed [19:0] sum_next;
  logic               gclk_sum;

  // start an output when its columns are in and at most one earlier output is still unsent;
  // shift opens the window's gates, so its terms come from registers (start_free is
  // !busy || count == 31, one cycle ahead)
  assign shift = window_ready
              && start_free
              && start_slot
              && (in_flight < 2'd2 || pixel_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      count      <= '0;
      start_free <= 1'b1;
    end else if (shift) begin
      busy       <= 1'b1;
      count      <= '0;
      start_free <= 1'b0;
    end else if (busy) begin
      busy       <= count != 5'd31;
      count      <= count + 1'b1;
      start_free <= count[4:1] == 4'b1111;
    end else begin
      start_free <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 2'(shift) - 2'(pixel_taken);
    end
  end

  // zero padding at the image edges
  always_ff @(posedge clk) begin
    if (shift) begin
      edge_left   <= column == 7'd0;
      edge_right  <= column == width - 1'b1;
      edge_top    <= row == 12'd0;
      edge_bottom <= row == height - 1'b1;
    end
  end

  always_comb begin
    for (int position = 0; position < 9; position++) begin
      mask[position] = (position % 3 == 0 && edge_left)
                    || (position % 3 == 2 && edge_right)
                    || (position / 3 == 0 && edge_top)
                    || (position / 3 == 2 && edge_bottom);
    end
  end

  // window decode, two cycles a channel
  assign decode  = busy;
  assign channel = count[4:1];
  assign advance = busy && count[0];

  // tap word 2e holds taps 0 to 4 of channel e, word 2e+1 taps 5 to 8
  // each tap word is read a cycle ahead and registered, so the multipliers start from a register
  assign tap_read         = shift || (busy && count != 5'd31);
  assign tap_read_address = shift ? 5'd0 : count + 1'b1;

  ire_sram_32x46 u_taps (
    .clk        (clk),
    .enable     (tap_write || tap_read),
    .write      (tap_write),
    .address    (tap_write ? tap_address : tap_read_address),
    .write_data (tap_data),
    .read_data  (tap_read_data)
  );

  always_ff @(posedge clk) begin
    tap_word <= tap_read_data[39:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
      product_valid  <= 1'b0;
    end else begin
      multiply_valid <= busy;
      product_valid  <= multiply_valid;
    end
  end

  always_ff @(posedge clk) begin
    multiply_second  <= count[0];
    multiply_channel <= count[4:1];
    product_second   <= multiply_second;
    product_channel  <= multiply_channel;
  end

  // five multipliers take taps 0 to 4 in the first cycle and taps 5 to 8 in the second
  always_comb begin
    for (int tap = 0; tap < 5; tap++) begin
      if (!multiply_second) begin
        product_next[tap] = $signed(tap_word[8*tap +: 8]) * $signed({1'b0, values[tap]});
      end else if (tap < 4) begin
        product_next[tap] = $signed(tap_word[8*tap +: 8]) * $signed({1'b0, values[5 + tap]});
      end else begin
        product_next[tap] = 16'sd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    product <= product_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid && product_second;
    end
  end

  always_comb begin
    sum_next = (product_second ? sum : 20'sd0)
             + 20'(product[0]) + 20'(product[1]) + 20'(product[2]) + 20'(product[3]) + 20'(product[4]);
  end

  ire_clock_gate u_gate_sum (
    .clk     (clk),
    .enable  (product_valid),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .gclk    (gclk_sum)
  );

  always_ff @(posedge gclk_sum) begin
    sum         <= sum_next;
    sum_channel <= product_channel;
  end

  assign bias_read    = product_valid && product_second;
  assign bias_channel = product_channel;

  ire_front_requantizer #(
    .SUM_WIDTH (20),
    .TAG_WIDTH (4)
  ) u_requantizer (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (sum_valid),
    .in_tag     (sum_channel),
    .in_sum     (sum),
    .parameters (bias_word),
    .clamp      (clamp),
    .out_valid  (out_valid),
    .out_tag    (out_channel),
    .out_value  (out_value)
  );

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) start_free == (!busy || count == 5'd31));

endmodule
