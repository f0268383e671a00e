module ire_front_steps (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         layer_load,
  input  logic [6:0]   width,
  input  logic         step_valid,
  input  logic         step_pixel,
  input  logic [127:0] step_data,
  input  logic         start_slot,
  input  logic         window_advance,
  input  logic         expansion_ready,
  input  logic [11:0]  window_row,
  input  logic [6:0]   window_column,
  output logic         expansion_start,
  output logic [127:0] expansion_pixel,
  output logic         part_ready
);

  logic         slot_valid [2];
  /* verilator lint_off MULTIDRIVEN */
  logic [1:0]   slot_pixel;
  logic [1:0][127:0] slot_data;
  /* verilator lint_on MULTIDRIVEN */
  logic [11:0]  pixel_row;
  logic [6:0]   pixel_column;
  logic [11:0]  pixel_row_next;
  logic [6:0]   pixel_column_next;
  logic [11:0]  window_row_next;
  logic [6:0]   window_column_next;
  logic         bank_free;
  logic         take;
  logic         gclk_first_slot;
  logic         gclk_second_slot;

  // a pixel overwrites the one four rows up, so that one's last window column must be in
  function automatic logic free_of(logic [11:0] at_window_row, logic [6:0] at_window_column,
                                   logic [11:0] at_pixel_row, logic [6:0] at_pixel_column);
    logic [12:0] window_row_ahead;
    window_row_ahead = at_window_row + 13'd3;
    return window_row_ahead > 13'(at_pixel_row)
        || (window_row_ahead == 13'(at_pixel_row)
            && at_window_column >= ((at_pixel_column == 7'd0) ? 7'd1 : at_pixel_column));
  endfunction

  // bank_free is registered from the next positions, so that the slot gates open early in
  // the cycle; the window position steps as the prefetch's does
  always_comb begin
    pixel_row_next     = pixel_row;
    pixel_column_next  = pixel_column;
    window_row_next    = window_row;
    window_column_next = window_column;
    if (!rst_n || layer_load) begin
      pixel_row_next     = '0;
      pixel_column_next  = '0;
      window_row_next    = '0;
      window_column_next = '0;
    end else begin
      if (expansion_start) begin
        if (pixel_column == width - 1'b1) begin
          pixel_column_next = '0;
          pixel_row_next    = pixel_row + 1'b1;
        end else begin
          pixel_column_next = pixel_column + 1'b1;
        end
      end
      if (window_advance) begin
        if (window_column == width - 1'b1) begin
          window_column_next = '0;
          window_row_next    = window_row + 1'b1;
        end else begin
          window_column_next = window_column + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_free <= free_of(window_row_next, window_column_next, pixel_row_next, pixel_column_next);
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

  // slot data
  ire_clock_gate u_gate_first_slot (
    .clk     (clk),
    .enable  (take || (step_valid && !slot_valid[0])),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .gclk    (gclk_first_slot)
  );

  always_ff @(posedge gclk_first_slot) begin
    if (take) begin
      slot_pixel[0] <= slot_valid[1] ? slot_pixel[1] : step_pixel;
      slot_data[0]  <= slot_valid[1] ? slot_data[1] : step_data;
    end else begin
      slot_pixel[0] <= step_pixel;
      slot_data[0]  <= step_data;
    end
  end

  ire_clock_gate u_gate_second_slot (
    .clk     (clk),
    .enable  (take || (step_valid && slot_valid[0])),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .gclk    (gclk_second_slot)
  );

  always_ff @(posedge gclk_second_slot) begin
    slot_pixel[1] <= step_pixel;
    slot_data[1]  <= step_data;
  end

  always_ff @(posedge clk) begin
    pixel_row    <= pixel_row_next;
    pixel_column <= pixel_column_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_ready <= 1'b0;
    end else begin
      part_ready <= take;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) bank_free == free_of(window_row, window_column, pixel_row, pixel_column));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) step_valid |-> !(slot_valid[0] && slot_valid[1] && !take));

endmodule
