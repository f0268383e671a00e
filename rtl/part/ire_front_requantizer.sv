module ire_front_requantizer #(
  parameter int unsigned SUM_WIDTH = 21,
  parameter int unsigned TAG_WIDTH = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [SUM_WIDTH-1:0] in_sum,
  input  logic [45:0]          parameters,
  input  logic [7:0]           clamp,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [7:0]           out_value
);

  logic [3:0]           valid_stage;
  logic [TAG_WIDTH-1:0] tag_stage [4];
  logic [5:0]           shift_stage [3];
  logic [15:0]          multiplier;

  logic signed [24:0]   biased_wide;
  logic signed [23:0]   biased;
  logic signed [27:0]   partial_next [4];
  logic signed [27:0]   partial [4];
  logic signed [39:0]   product_next;
  logic signed [39:0]   product;
  logic signed [40:0]   doubled;
  logic signed [40:0]   shifted_next;
  logic signed [40:0]   shifted;
  logic [8:0]           rounded;

  // saturating bias add
  always_comb begin
    biased_wide = 25'(signed'(in_sum)) + 25'(signed'(parameters[23:0]));
  end

  always_ff @(posedge clk) begin
    if (biased_wide[24] != biased_wide[23]) begin
      biased <= biased_wide[24] ? 24'sh800000 : 24'sh7fffff;
    end else begin
      biased <= biased_wide[23:0];
    end
    multiplier     <= parameters[39:24];
    shift_stage[0] <= parameters[45:40];
    tag_stage[0]   <= in_tag;
  end

  // 24 x 16 multiply as four 24 x 4 products, summed in the next stage
  always_comb begin
    for (int nibble = 0; nibble < 4; nibble++) begin
      partial_next[nibble] = biased * $signed({1'b0, multiplier[4*nibble +: 4]});
    end
  end

  always_ff @(posedge clk) begin
    partial        <= partial_next;
    shift_stage[1] <= shift_stage[0];
    tag_stage[1]   <= tag_stage[0];
  end

  always_comb begin
    product_next = 40'(partial[0])
                 + 40'($signed({partial[1], 4'd0}))
                 + 40'($signed({partial[2], 8'd0}))
                 + $signed({partial[3], 12'd0});
  end

  always_ff @(posedge clk) begin
    product        <= product_next;
    shift_stage[2] <= shift_stage[1];
    tag_stage[2]   <= tag_stage[1];
  end

  // rounding half up: shift 2p right by S, then add one and halve
  always_comb begin
    doubled      = {product, 1'b0};
    shifted_next = doubled >>> shift_stage[2];
  end

  always_ff @(posedge clk) begin
    shifted      <= shifted_next;
    tag_stage[3] <= tag_stage[2];
  end

  // clamp to 0..clamp
  always_comb begin
    rounded = 9'(({1'b0, shifted[8:0]} + 10'd1) >> 1);
  end

  always_ff @(posedge clk) begin
    if (shifted[40]) begin
      out_value <= 8'd0;
    end else if ((|shifted[39:9]) || rounded > {1'b0, clamp}) begin
      out_value <= clamp;
    end else begin
      out_value <= rounded[7:0];
    end
    out_tag <= tag_stage[3];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
      out_valid   <= 1'b0;
    end else begin
      valid_stage <= {valid_stage[2:0], in_valid};
      out_valid   <= valid_stage[3];
    end
  end

endmodule
