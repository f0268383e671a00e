module ire_front_sparse_encoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [3:0]   in_channel,
  input  logic [7:0]   in_value,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [15:0]  out_bitmap,
  output logic [127:0] out_values
);

  logic [7:0]  value [16];
  logic [3:0]  distance [16];
  logic [15:0] bitmap;
  logic [3:0]  zero_count;
  logic [3:0]  zeros_below;
  logic        complete;
  logic        move;

  logic [7:0]  stage_value [5][16];
  logic [3:0]  stage_distance [5][16];

  // collect channels in order, with the number of zero channels below each
  always_comb begin
    zeros_below = (in_channel == 4'd0) ? 4'd0 : zero_count;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      value[in_channel]    <= in_value;
      bitmap[in_channel]   <= |in_value;
      distance[in_channel] <= (|in_value) ? zeros_below : 4'd0;
      zero_count           <= zeros_below + 4'((in_value == 8'd0));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= 1'b0;
    end else if (in_valid && in_channel == 4'd15) begin
      complete <= 1'b1;
    end else if (move) begin
      complete <= 1'b0;
    end
  end

  assign move = complete && (!out_valid || out_ready);

  // compaction: each nonzero moves down by its zero count, one bit per level, low bit first
  always_comb begin
    for (int position = 0; position < 16; position++) begin
      stage_value[0][position]    = value[position];
      stage_distance[0][position] = distance[position];
    end
    for (int level = 0; level < 4; level++) begin
      for (int position = 0; position < 16; position++) begin
        stage_value[level+1][position]    = stage_distance[level][position][level] ? 8'd0 : stage_value[level][position];
        stage_distance[level+1][position] = stage_distance[level][position][level] ? 4'd0 : stage_distance[level][position];
        if (position + (1 << level) < 16) begin
          if (stage_distance[level][position + (1 << level)][level]) begin
            stage_value[level+1][position]    = stage_value[level+1][position] | stage_value[level][position + (1 << level)];
            stage_distance[level+1][position] = stage_distance[level+1][position] | stage_distance[level][position + (1 << level)];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      out_bitmap <= bitmap;
      for (int position = 0; position < 16; position++) begin
        out_values[8*position +: 8] <= stage_value[4][position];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (move) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  // a new pixel must not start while the last one waits for the output register
  assert property (@(posedge clk) disable iff (!rst_n) (complete && !move) |-> !in_valid);

endmodule
