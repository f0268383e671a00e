module ire_requant_lane (
  input  logic        clk,
  input  logic [23:0] sum,
  input  logic [23:0] bias,
  input  logic [15:0] multiplier,
  input  logic [5:0]  shift,
  input  logic [7:0]  residual,
  input  logic [8:0]  zero_offset,
  output logic [7:0]  result
);

  logic signed [24:0] biased;
  logic signed [23:0] accumulator;
  logic [15:0]        multiplier_1;
  logic [5:0]         shift_1;

  logic signed [31:0] product_low;
  logic signed [31:0] product_high;
  logic [5:0]         shift_2;

  logic signed [40:0] round_term;
  logic signed [40:0] rounded;
  logic [5:0]         shift_3;
  logic               shift_large_3;

  logic signed [40:0] shifted;
  logic signed [10:0] requantized;
  logic [7:0]         residual_4;

  logic signed [11:0] total;

  // bias and saturation
  assign biased = {sum[23], sum} + {bias[23], bias};

  always_ff @(posedge clk) begin
    if (biased[24] != biased[23]) begin
      accumulator <= {biased[24], {23{~biased[24]}}};
    end else begin
      accumulator <= biased[23:0];
    end
    multiplier_1 <= multiplier;
    shift_1      <= shift;
  end

  // multiply, split into two 24 x 8 halves
  always_ff @(posedge clk) begin
    product_low  <= 32'(accumulator) * $signed({24'd0, multiplier_1[7:0]});
    product_high <= 32'(accumulator) * $signed({24'd0, multiplier_1[15:8]});
    shift_2      <= shift_1;
  end

  // rounding
  // from a shift of 40 up the result is 0 for every product, so those shifts
  // need no rounding term and are forced to 0 below
  always_comb begin
    round_term = 41'sd0;
    if ((shift_2 != 6'd0) && (shift_2 < 6'd40)) begin
      round_term[shift_2 - 6'd1] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    rounded       <= (41'(product_high) <<< 8) + 41'(product_low) + round_term;
    shift_3       <= shift_2;
    shift_large_3 <= shift_2 >= 6'd40;
  end

  // shift and limit to the range that can still reach 0 to 255
  assign shifted = rounded >>> shift_3;

  always_ff @(posedge clk) begin
    if (shift_large_3) begin
      requantized <= 11'sd0;
    end else if (shifted[40:10] == {31{shifted[40]}}) begin
      requantized <= shifted[10:0];
    end else begin
      requantized <= {shifted[40], {10{~shifted[40]}}};
    end
    residual_4 <= residual;
  end

  // zero points, residual and clamp
  assign total = 12'(requantized) + 12'($signed(zero_offset)) + $signed({4'd0, residual_4});

  always_ff @(posedge clk) begin
    if (total < 12'sd0) begin
      result <= 8'd0;
    end else if (total > 12'sd255) begin
      result <= 8'd255;
    end else begin
      result <= total[7:0];
    end
  end

endmodule
