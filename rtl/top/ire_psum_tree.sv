module ire_psum_tree (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  capture_valid,
  input  logic [47:0] capture_data [8],
  output logic [2:0]  pair_beat_index,
  output logic        sum_valid,
  output logic [2:0]  sum_beat_index,
  output logic [23:0] sum_even,
  output logic [23:0] sum_odd
);

  logic [2:0]  beat_index;
  logic        pair_valid;
  logic [23:0] pair_even [4];
  logic [23:0] pair_odd [4];

  // the partitions drain in lockstep, so partition 0 stands for all eight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index      <= 3'd0;
      pair_valid      <= 1'b0;
      pair_beat_index <= 3'd0;
      sum_valid       <= 1'b0;
      sum_beat_index  <= 3'd0;
    end else begin
      beat_index      <= beat_index + {2'd0, capture_valid[0]};
      pair_valid      <= capture_valid[0];
      pair_beat_index <= beat_index;
      sum_valid       <= pair_valid;
      sum_beat_index  <= pair_beat_index;
    end
  end

  // sums of partial sums stay within 24 bits, because every subset of the
  // projection's terms is bounded like the whole sum
  for (genvar i = 0; i < 4; i++) begin : gen_pair
    always_ff @(posedge clk) begin
      pair_even[i] <= capture_data[2*i][23:0] + capture_data[2*i+1][23:0];
      pair_odd[i]  <= capture_data[2*i][47:24] + capture_data[2*i+1][47:24];
    end
  end

  always_ff @(posedge clk) begin
    sum_even <= (pair_even[0] + pair_even[1]) + (pair_even[2] + pair_even[3]);
    sum_odd  <= (pair_odd[0] + pair_odd[1]) + (pair_odd[2] + pair_odd[3]);
  end

  lockstep : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (capture_valid == 8'd0) | (&capture_valid));

endmodule
