module ire_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  table_select,
  input  logic [45:0]  table_data,
  input  logic [2:0]   pair_beat_index,
  input  logic         sum_valid,
  input  logic [2:0]   sum_beat_index,
  input  logic [23:0]  sum_even,
  input  logic [23:0]  sum_odd,
  input  logic [127:0] residual_data,
  output logic         residual_pop,
  input  logic [8:0]   zero_offset,
  output logic         result_valid,
  output logic [2:0]   result_index,
  output logic [15:0]  result_data
);

  localparam int unsigned LANE_STAGES = 5;

  logic [45:0]            table_even;
  logic [45:0]            table_odd;
  logic [45:0]            entry_even;
  logic [45:0]            entry_odd;
  logic [LANE_STAGES:1]   stage_valid;
  logic [2:0]             stage_index [LANE_STAGES:1];
  logic [15:0]            residual_pair;

  // requantizer parameters, read beside the last adder stage
  ire_requant_table u_requant_table (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_select  (table_select),
    .write_data    (table_data),
    .read_pair     (pair_beat_index),
    .read_even     (table_even),
    .read_odd      (table_odd)
  );

  always_ff @(posedge clk) begin
    entry_even <= table_even;
    entry_odd  <= table_odd;
  end

  // beat control through the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      for (int i = 1; i <= LANE_STAGES; i++) begin
        stage_index[i] <= 3'd0;
      end
    end else begin
      stage_valid    <= {stage_valid[LANE_STAGES-1:1], sum_valid};
      stage_index[1] <= sum_beat_index;
      for (int i = 2; i <= LANE_STAGES; i++) begin
        stage_index[i] <= stage_index[i-1];
      end
    end
  end

  // residual bytes enter the lanes with the shift stage
  assign residual_pair = residual_data[16*stage_index[3] +: 16];
  assign residual_pop = stage_valid[3] & (stage_index[3] == 3'd7);

  ire_requant_lane u_lane_even (
    .clk         (clk),
    .sum         (sum_even),
    .bias        (entry_even[23:0]),
    .multiplier  (entry_even[39:24]),
    .shift       (entry_even[45:40]),
    .residual    (residual_pair[7:0]),
    .zero_offset (zero_offset),
    .result      (result_data[7:0])
  );

  ire_requant_lane u_lane_odd (
    .clk         (clk),
    .sum         (sum_odd),
    .bias        (entry_odd[23:0]),
    .multiplier  (entry_odd[39:24]),
    .shift       (entry_odd[45:40]),
    .residual    (residual_pair[15:8]),
    .zero_offset (zero_offset),
    .result      (result_data[15:8])
  );

  assign result_valid = stage_valid[LANE_STAGES];
  assign result_index = stage_index[LANE_STAGES];

endmodule
