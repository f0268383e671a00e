module ire_front_prefetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        layer_load,
  input  logic [6:0]  width,
  input  logic [11:0] height,
  input  logic        read_slot,
  input  logic        advance,
  input  logic [11:0] written_row,
  input  logic [6:0]  written_column,
  output logic [2:0]  read_rows,
  output logic [1:0]  read_base,
  output logic [7:0]  read_address,
  output logic        load_valid,
  output logic        load_right,
  output logic [1:0]  load_word,
  output logic [2:0]  load_rows,
  output logic        ready,
  output logic [11:0] row,
  output logic [6:0]  column
);

  logic [2:0]  issued;
  logic [2:0]  total;
  logic        active;
  logic        second;
  logic        has_top;
  logic        has_bottom;
  logic [6:0]  read_column;
  logic [11:0] last_row;
  logic        written;
  logic        issue;
  logic [1:0]  word;
  logic [11:0] row_next;
  logic [6:0]  column_next;
  logic [2:0]  issued_next;

  function automatic logic [2:0] total_of(logic [6:0] at_column, logic [6:0] of_width);
    if (at_column == 7'd0) begin
      return (of_width > 7'd1) ? 3'd6 : 3'd3;
    end
    return (at_column + 1'b1 < of_width) ? 3'd3 : 3'd0;
  endfunction

  // a row start brings columns 0 and 1, any other output the column right of its window
  always_comb begin
    active      = row < height;
    second      = issued >= 3'd3;
    has_top     = row != 12'd0;
    has_bottom  = row != height - 1'b1;
    if (column == 7'd0) begin
      total       = (width > 7'd1) ? 3'd6 : 3'd3;
      read_column = {6'd0, second};
    end else begin
      total       = (column + 1'b1 < width) ? 3'd3 : 3'd0;
      read_column = column + 1'b1;
    end
    word = second ? 2'(issued - 3'd3) : issued[1:0];
  end

  // hold each read until the pixel at its column in the lowest row is in the bank
  always_comb begin
    last_row = has_bottom ? row + 1'b1 : row;
    written  = written_row > last_row || (written_row == last_row && written_column > read_column);
    issue    = active && issued < total && read_slot && written;
  end

  assign read_rows    = issue ? {has_bottom, 1'b1, has_top} : 3'b000;
  assign read_base    = 2'(row[1:0] - 2'd1);

  // ready opens the window's gates through the depthwise array's shift, so it is registered
  // from the next state; after a layer load or a reset the first column is never complete
  always_comb begin
    row_next    = row;
    column_next = column;
    issued_next = issued;
    if (advance) begin
      issued_next = '0;
      if (column == width - 1'b1) begin
        column_next = '0;
        row_next    = row + 1'b1;
      end else begin
        column_next = column + 1'b1;
      end
    end else if (issue) begin
      issued_next = issued + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || layer_load) begin
      ready <= 1'b0;
    end else begin
      ready <= row_next < height && issued_next == total_of(column_next, width) && !issue;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || layer_load) begin
      row          <= '0;
      column       <= '0;
      issued       <= '0;
      read_address <= '0;
    end else if (advance) begin
      issued <= '0;
      if (column == width - 1'b1) begin
        column       <= '0;
        row          <= row + 1'b1;
        read_address <= '0;
      end else begin
        column <= column + 1'b1;
      end
    end else if (issue) begin
      issued       <= issued + 1'b1;
      read_address <= read_address + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      load_right <= column == 7'd0 && !second;
      load_word  <= word;
      load_rows  <= read_rows;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ready == (active && issued == total && !load_valid));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) advance |-> ready);

endmodule
