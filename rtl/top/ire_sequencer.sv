module ire_sequencer #(
  parameter int unsigned PARTS = 8,
  parameter logic [1:0] OUTPUT_CREDITS = 2'd3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             layer_start,
  input  logic [6:0]       width,
  input  logic [11:0]      height,
  input  logic [7:0]       expansion_clamp,
  input  logic [7:0]       depthwise_clamp,
  input  logic [18:0]      total_pixels,
  input  logic             pixel_valid,
  input  logic [127:0]     pixel_data,
  output logic             pixel_pop,
  input  logic [PARTS-1:0] part_ready,
  input  logic [PARTS-1:0] psum_ready,
  input  logic [1:0]       residual_count,
  input  logic             residual_pop,
  input  logic             output_taken,
  output logic             beat_valid,
  output logic [1:0]       beat_kind,
  output logic [127:0]     beat_data,
  output logic             layer_done
);

  localparam logic [1:0] KIND_PIXEL   = 2'd0;
  localparam logic [1:0] KIND_COMMAND = 2'd2;
  localparam logic [3:0] OPCODE_LAYER = 4'd1;
  localparam logic [3:0] OPCODE_DRAIN = 4'd3;

  logic             layer_active;
  logic             layer_pending;
  logic [18:0]      pixels_left;
  logic [18:0]      drains_left;
  logic [1:0]       step_credit [PARTS];
  logic [4:0]       psum_credit [PARTS];
  logic [PARTS-1:0] step_room;
  logic [PARTS-1:0] step_idle;
  logic [PARTS-1:0] psum_waiting;
  logic [2:0]       drain_gap;
  logic [1:0]       output_credit;
  logic [1:0]       residual_reserved;
  logic             issue_layer;
  logic             issue_drain;
  logic             issue_step;
  logic             finished;
  logic [38:0]      command;

  for (genvar p = 0; p < PARTS; p++) begin : gen_credit
    assign step_room[p] = step_credit[p] != 2'd0;
    assign step_idle[p] = step_credit[p] == 2'd2;
    assign psum_waiting[p] = psum_credit[p] != 5'd0;
  end

  // issue
  // a drain goes first when both are ready, because it frees a partial-sum
  // slot, while a partition already holds its next step in its second slot.
  // Every step carries an input pixel: a partition finishes an output pixel
  // once its window's pixels are expanded, so steps without a pixel would
  // only hold the layer's end back.
  assign issue_layer = layer_pending;
  assign issue_drain = layer_active & ~layer_pending & (drains_left != 19'd0) & (&psum_waiting)
                     & (drain_gap == 3'd0) & (output_credit != 2'd0) & (residual_count > residual_reserved);
  assign issue_step = layer_active & ~layer_pending & ~issue_drain & (pixels_left != 19'd0) & (&step_room)
                    & pixel_valid;
  assign pixel_pop = issue_step;

  always_comb begin
    command = 39'd0;
    if (issue_layer) begin
      command = {depthwise_clamp, expansion_clamp, height, width, OPCODE_LAYER};
    end else begin
      command[3:0] = OPCODE_DRAIN;
    end
  end

  assign beat_valid = issue_layer | issue_drain | issue_step;
  assign beat_kind = pixel_pop ? KIND_PIXEL : KIND_COMMAND;
  assign beat_data = pixel_pop ? pixel_data : {89'd0, command};

  // layer progress
  // the layer ends only with every step credit home, so that none reaches
  // the next layer's count
  assign finished = layer_active & ~layer_pending & (pixels_left == 19'd0) & (drains_left == 19'd0)
                  & (output_credit == OUTPUT_CREDITS) & (&step_idle);
  assign layer_done = finished;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layer_active  <= 1'b0;
      layer_pending <= 1'b0;
      pixels_left   <= 19'd0;
      drains_left   <= 19'd0;
    end else begin
      if (layer_start) begin
        layer_active  <= 1'b1;
        layer_pending <= 1'b1;
        pixels_left   <= total_pixels;
        drains_left   <= total_pixels;
      end else begin
        if (finished) begin
          layer_active <= 1'b0;
        end
        if (issue_layer) begin
          layer_pending <= 1'b0;
        end
        if (pixel_pop) begin
          pixels_left <= pixels_left - 19'd1;
        end
        if (issue_drain) begin
          drains_left <= drains_left - 19'd1;
        end
      end
    end
  end

  // partition credits
  // finished pixels can wait in a partition's partial-sum store of 16 while
  // the output is held, so that count is wider than the step count
  for (genvar p = 0; p < PARTS; p++) begin : gen_credit_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        step_credit[p] <= 2'd0;
        psum_credit[p] <= 5'd0;
      end else begin
        if (issue_layer) begin
          step_credit[p] <= 2'd2;
        end else begin
          step_credit[p] <= step_credit[p] - {1'b0, issue_step} + {1'b0, part_ready[p]};
        end
        psum_credit[p] <= psum_credit[p] - {4'd0, issue_drain} + {4'd0, psum_ready[p]};
      end
    end

    step_credit_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(part_ready[p] & (step_credit[p] == 2'd2) & ~issue_step));
    psum_credit_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(psum_ready[p] & (&psum_credit[p]) & ~issue_drain));
  end

  // output path room and residual reservation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_gap         <= 3'd0;
      output_credit     <= OUTPUT_CREDITS;
      residual_reserved <= 2'd0;
    end else begin
      if (issue_drain) begin
        drain_gap <= 3'd7;
      end else if (drain_gap != 3'd0) begin
        drain_gap <= drain_gap - 3'd1;
      end
      output_credit     <= output_credit - {1'b0, issue_drain} + {1'b0, output_taken};
      residual_reserved <= residual_reserved + {1'b0, issue_drain} - {1'b0, residual_pop};
    end
  end

endmodule
