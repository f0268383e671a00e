module ire_project #(
  parameter int unsigned N = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         psum_slot,
  input  logic         pixel_valid,
  output logic         pixel_take,
  input  logic [15:0]  pixel_bitmap,
  input  logic [127:0] pixel_values,
  output logic         weight_read,
  output logic [4:0]   weight_address,
  input  logic [63:0]  weight_data,
  input  logic         writeback_free,
  output logic         writeback_reserve,
  output logic         finish,
  output logic [383:0] sums
);

  localparam int unsigned LANES = N / 2;
  localparam int unsigned GROUPS = 16 / LANES;
  localparam int unsigned GROUP_BITS = 24 * LANES;

  // working pixel
  logic         work_valid;
  logic         work_first;
  logic [15:0]  work_bitmap;
  logic [127:0] work_values;
  logic [3:0]   work_index;

  // read token for the next weight cycle
  logic         issue_read;
  logic         issue_high;
  logic         issue_first;
  logic         issue_last;
  logic [3:0]   issue_channel;
  logic [7:0]   issue_value;

  // token in the lanes
  logic         mac_valid;
  logic         mac_first;
  logic         mac_finish;
  logic [7:0]   mac_value;
  logic [8*LANES-1:0]  lane_weights;
  logic [63:8*LANES]   upper_weights;

  logic [GROUP_BITS-1:0] ring [GROUPS];
  logic [GROUP_BITS-1:0] lane_sums;

  logic [15:0]  rest;
  logic [15:0]  lowest;
  logic [3:0]   lowest_channel;
  logic         rest_empty;
  logic         second_due;
  logic         take;
  logic         choose;

  logic         gclk_work_values;
  logic         gclk_upper_weights;
  logic         gclk_lane_weights;
  logic         gclk_ring;

  // find next set
  assign rest = work_bitmap & (work_bitmap - 16'd1);
  assign lowest = work_bitmap & ~rest;
  assign rest_empty = rest == '0;

  always_comb begin
    lowest_channel = '0;
    for (int e = 0; e < 16; e++) begin
      lowest_channel = lowest_channel | ({4{lowest[e]}} & 4'(e));
    end
  end

  // token choice in the partial-sum cycle, for the weight cycle after it; a pixel without
  // nonzeros runs one product of value 0 on channel 0, so its sums come out as zeros
  assign second_due = issue_read & !issue_high;
  assign choose = psum_slot & !second_due;
  assign take = choose & work_valid & (!rest_empty | writeback_free);
  assign writeback_reserve = take & rest_empty;
  assign pixel_take = pixel_valid & !work_valid;

  assign weight_read = issue_read;
  assign weight_address = {issue_channel, issue_high};

  // control
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      work_valid <= 1'b0;
      work_first <= 1'b0;
      issue_read <= 1'b0;
      issue_high <= 1'b0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
      mac_valid <= 1'b0;
      mac_first <= 1'b0;
      mac_finish <= 1'b0;
      finish <= 1'b0;
    end else begin
      if (pixel_take) begin
        work_valid <= 1'b1;
        work_first <= 1'b1;
      end else if (take) begin
        work_first <= 1'b0;
        work_valid <= !rest_empty;
      end

      if (psum_slot) begin
        mac_valid <= issue_read;
        mac_first <= issue_first;
        mac_finish <= issue_read & issue_high & issue_last;

        if (second_due) begin
          issue_high <= 1'b1;
        end else if (take) begin
          issue_read <= 1'b1;
          issue_high <= 1'b0;
          issue_first <= work_first;
          issue_last <= rest_empty;
        end else begin
          issue_read <= 1'b0;
        end
      end

      finish <= psum_slot & mac_finish;
    end
  end

  // pixel and token data
  ire_clock_gate u_gate_work_values (
    .clk     (clk),
    .enable  (pixel_take),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .gclk    (gclk_work_values)
  );

  always_ff @(posedge gclk_work_values) begin
    work_values <= pixel_values;
  end

  // work_bitmap stays on clk: its enable needs the zero test of the remaining bits
  always_ff @(posedge clk) begin
    if (pixel_take) begin
      work_bitmap <= pixel_bitmap;
      work_index <= '0;
    end else if (take) begin
      work_bitmap <= rest;
      work_index <= work_index + 1'b1;
    end

    // only a taken token reads these, so they load without waiting for the take
    if (choose) begin
      issue_channel <= lowest_channel;
      issue_value <= work_values[8 * work_index +: 8] & {8{work_bitmap != '0}};
    end

    if (psum_slot) begin
      mac_value <= issue_value;
    end
  end

  // the word read in the weight cycle feeds lanes from its low half, then from its high half
  ire_clock_gate u_gate_upper_weights (
    .clk     (clk),
    .enable  (psum_slot & issue_read),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .gclk    (gclk_upper_weights)
  );

  always_ff @(posedge gclk_upper_weights) begin
    upper_weights <= weight_data[63:8*LANES];
  end

  ire_clock_gate u_gate_lane_weights (
    .clk     (clk),
    .enable  (psum_slot ? issue_read : mac_valid),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .gclk    (gclk_lane_weights)
  );

  always_ff @(posedge gclk_lane_weights) begin
    lane_weights <= psum_slot ? weight_data[8*LANES-1:0] : upper_weights;
  end

  // lanes
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic signed [7:0]  weight;
      logic signed [8:0]  value;
      logic signed [16:0] product;
      logic [23:0]        base;

      weight = signed'(lane_weights[8 * lane +: 8]);
      value = signed'({1'b0, mac_value});
      product = weight * value;
      base = mac_first ? 24'd0 : ring[0][24 * lane +: 24];
      lane_sums[24 * lane +: 24] = base + 24'(product);
    end
  end

  // accumulators rotate by one group a product, so the group in front is always the one in the lanes
  ire_clock_gate u_gate_ring (
    .clk     (clk),
    .enable  (mac_valid),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .gclk    (gclk_ring)
  );

  always_ff @(posedge gclk_ring) begin
    for (int group = 0; group < GROUPS - 1; group++) begin
      ring[group] <= ring[group + 1];
    end
    ring[GROUPS - 1] <= lane_sums;
  end

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      sums[GROUP_BITS * group +: GROUP_BITS] = ring[group];
    end
  end

endmodule
