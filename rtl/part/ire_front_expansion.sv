module ire_front_expansion #(
  parameter int unsigned N = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [127:0] pixel,
  output logic         ready,
  input  logic         weight_write,
  input  logic [6:0]   weight_address,
  input  logic [63:0]  weight_data,
  output logic         bias_read,
  output logic [3:0]   bias_channel,
  input  logic [45:0]  bias_word,
  input  logic [7:0]   clamp,
  output logic         out_valid,
  output logic [3:0]   out_channel,
  output logic [7:0]   out_value
);

  localparam int unsigned GROUPS = 16 / N;
  localparam int unsigned CYCLES = 16 * GROUPS;
  localparam int unsigned COUNT_WIDTH = $clog2(CYCLES);
  localparam int unsigned LANE_WIDTH = $clog2(N);
  localparam int unsigned GROUP_WIDTH = (GROUPS > 1) ? $clog2(GROUPS) : 1;

  logic                   busy;
  logic [COUNT_WIDTH-1:0] count;
  logic [127:0]           pixel_held;
  logic                   weight_read;
  logic [COUNT_WIDTH-1:0] weight_read_address;
  logic [63:0]            weight_read_data;
  logic [63:0]            weight_word;

  logic                   mac_valid;
  logic                   mac_first;
  logic                   mac_last;
  logic [GROUP_WIDTH-1:0] mac_group;
  logic [7:0]             mac_input;

  logic signed [16:0]     product [N];
  logic signed [20:0]     sum [N];
  logic signed [20:0]     sum_next [N];
  logic signed [20:0]     held [N];

  logic                   issue_active;
  logic [LANE_WIDTH:0]    issue_count;
  logic [GROUP_WIDTH-1:0] issue_group;
  logic [LANE_WIDTH-1:0]  issue_lane;

  logic                   gclk_pixel_held;
  logic                   gclk_sum;
  logic                   gclk_held;

  // step sequence, one weight word a cycle; ready is registered one cycle ahead, as it
  // reaches the gates of the step slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      count <= '0;
      ready <= 1'b1;
    end else if (start) begin
      busy  <= 1'b1;
      count <= '0;
      ready <= 1'b0;
    end else if (busy) begin
      busy  <= count != COUNT_WIDTH'(CYCLES - 1);
      count <= count + 1'b1;
      ready <= count == COUNT_WIDTH'(CYCLES - 1) || count + 1'b1 == COUNT_WIDTH'(CYCLES - 1);
    end else begin
      ready <= 1'b1;
    end
  end

  ire_clock_gate u_gate_pixel_held (
    .clk     (clk),
    .enable  (start),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .gclk    (gclk_pixel_held)
  );

  always_ff @(posedge gclk_pixel_held) begin
    pixel_held <= pixel;
  end

  // each word is read a cycle ahead and registered, so the lanes start from a register
  assign weight_read         = start || (busy && count != COUNT_WIDTH'(CYCLES - 1));
  assign weight_read_address = start ? '0 : count + 1'b1;

  ire_sram_128x64 u_weights (
    .clk        (clk),
    .enable     (weight_write || weight_read),
    .write      (weight_write),
    .address    (weight_write ? weight_address : 7'(weight_read_address)),
    .write_data (weight_data),
    .read_data  (weight_read_data)
  );

  always_ff @(posedge clk) begin
    weight_word <= weight_read_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_valid <= 1'b0;
    end else begin
      mac_valid <= busy;
    end
  end

  always_ff @(posedge clk) begin
    mac_first <= count[3:0] == 4'd0;
    mac_last  <= count[3:0] == 4'd15;
    mac_group <= GROUP_WIDTH'(count >> 4);
    mac_input <= pixel_held[8*count[3:0] +: 8];
  end

  // lanes
  always_comb begin
    for (int lane = 0; lane < N; lane++) begin
      product[lane]  = $signed(weight_word[8*lane +: 8]) * $signed({1'b0, mac_input});
      sum_next[lane] = (mac_first ? 21'sd0 : sum[lane]) + 21'(product[lane]);
    end
  end

  ire_clock_gate u_gate_sum (
    .clk     (clk),
    .enable  (mac_valid),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .gclk    (gclk_sum)
  );

  always_ff @(posedge gclk_sum) begin
    sum <= sum_next;
  end

  ire_clock_gate u_gate_held (
    .clk     (clk),
    .enable  (mac_valid && mac_last),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .gclk    (gclk_held)
  );

  always_ff @(posedge gclk_held) begin
    held <= sum_next;
  end

  // requantize the held group, one channel every other cycle, bias read one cycle ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_count  <= '0;
      issue_group  <= '0;
    end else if (mac_valid && mac_last) begin
      issue_active <= 1'b1;
      issue_count  <= (LANE_WIDTH+1)'(1);
      issue_group  <= mac_group;
    end else if (issue_active) begin
      issue_active <= issue_count != '1;
      issue_count  <= issue_count + 1'b1;
    end
  end

  assign issue_lane = issue_count[LANE_WIDTH:1];

  always_comb begin
    bias_read    = (mac_valid && mac_last) || (issue_active && !issue_count[0]);
    bias_channel = (mac_valid && mac_last) ? 4'(mac_group * N) : 4'(issue_group * N + issue_lane);
  end

  ire_front_requantizer #(
    .SUM_WIDTH (21),
    .TAG_WIDTH (4)
  ) u_requantizer (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (issue_active && issue_count[0]),
    .in_tag     (4'(issue_group * N + issue_lane)),
    .in_sum     (held[issue_lane]),
    .parameters (bias_word),
    .clamp      (clamp),
    .out_valid  (out_valid),
    .out_tag    (out_channel),
    .out_value  (out_value)
  );

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ready == (!busy || count == COUNT_WIDTH'(CYCLES - 1)));

  // a group's sums are held until its last channel enters the requantizer
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (mac_valid && mac_last) |-> (!issue_active || issue_count == '1));

endmodule
