module ire_front_steps (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         layer_load,
  input  logic [6:0]   width,
  input  logic         step_valid,
  input  logic         step_pixel,
  input  logic [127:0] step_data,
  input  logic         start_slot,
  input  logic         expansion_ready,
  input  logic [11:0]  window_row,
  input  logic [6:0]   window_column,
  output logic         expansion_start,
  output logic [127:0] expansion_pixel,
  output logic         part_ready
);

  logic         slot_valid [2];
  logic         slot_pixel [2];
  logic [127:0] slot_data [2];
  logic [11:0]  pixel_row;
  logic [6:0]   pixel_column;
  logic [12:0]  window_row_ahead;
  logic         bank_free;
  logic         take;

  // a pixel overwrites the one four rows up, so that one's last window column must be in
  always_comb begin
    window_row_ahead = window_row + 13'd3;
    bank_free = window_row_ahead > 13'(pixel_row)
             || (window_row_ahead == 13'(pixel_row) && window_column >= ((pixel_column == 7'd0) ? 7'd1 : pixel_column));
  end

  // steps leave the slots in order; part_ready pulses are kept apart by at least one cycle
  always_comb begin
    expansion_start = slot_valid[0] && slot_pixel[0] && expansion_ready && start_slot && bank_free && !part_ready;
    take            = expansion_start || (slot_valid[0] && !slot_pixel[0] && !part_ready);
  end

  assign expansion_pixel = slot_data[0];

  always_ff @(posedge clk) begin
    if (!rst_n || layer_load) begin
      slot_valid[0] <= 1'b0;
      slot_valid[1] <= 1'b0;
    end else begin
      if (take) begin
        slot_valid[0] <= slot_valid[1] || step_valid;
        slot_valid[1] <= slot_valid[1] && step_valid;
      end else if (step_valid) begin
        slot_valid[0] <= 1'b1;
        slot_valid[1] <= slot_valid[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      slot_pixel[0] <= slot_valid[1] ? slot_pixel[1] : step_pixel;
      slot_data[0]  <= slot_valid[1] ? slot_data[1] : step_data;
      slot_pixel[1] <= step_pixel;
      slot_data[1]  <= step_data;
    end else if (step_valid) begin
      if (slot_valid[0]) begin
        slot_pixel[1] <= step_pixel;
        slot_data[1]  <= step_data;
      end else begin
        slot_pixel[0] <= step_pixel;
        slot_data[0]  <= step_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || layer_load) begin
      pixel_row    <= '0;
      pixel_column <= '0;
    end else if (expansion_start) begin
      if (pixel_column == width - 1'b1) begin
        pixel_column <= '0;
        pixel_row    <= pixel_row + 1'b1;
      end else begin
        pixel_column <= pixel_column + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_ready <= 1'b0;
    end else begin
      part_ready <= take;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) step_valid |-> !(slot_valid[0] && slot_valid[1] && !take));

endmodule
