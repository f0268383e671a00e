module ire_front_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load_valid,
  input  logic        load_right,
  input  logic [1:0]  load_word,
  input  logic [2:0]  load_rows,
  input  logic [63:0] load_data [3],
  input  logic        shift,
  input  logic        decode,
  input  logic [3:0]  channel,
  input  logic        advance,
  input  logic [8:0]  mask,
  output logic [7:0]  values [9]
);

  // each pixel is {values, bitmap}, in columns left, centre, right and next, rows top to bottom
  logic [143:0] pixel [4][3];
  logic [3:0]   pointer [9];
  logic         present [9];
  logic [7:0]   selected [9];

  // column loads from the banks, and the shift by one column at each output
  always_ff @(posedge clk) begin
    if (shift) begin
      for (int row = 0; row < 3; row++) begin
        pixel[0][row] <= pixel[1][row];
        pixel[1][row] <= pixel[2][row];
        pixel[2][row] <= pixel[3][row];
      end
    end else if (load_valid) begin
      for (int row = 0; row < 3; row++) begin
        if (load_rows[row]) begin
          case (load_word)
            2'd0:    pixel[load_right ? 2 : 3][row][63:0]    <= load_data[row];
            2'd1:    pixel[load_right ? 2 : 3][row][127:64]  <= load_data[row];
            default: pixel[load_right ? 2 : 3][row][143:128] <= load_data[row][15:0];
          endcase
        end
      end
    end
  end

  // channel values by prefix count over each bitmap
  always_comb begin
    for (int position = 0; position < 9; position++) begin
      present[position]  = pixel[position % 3][position / 3][{4'd0, channel}];
      selected[position] = pixel[position % 3][position / 3][16 + 8*pointer[position] +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || shift) begin
      for (int position = 0; position < 9; position++) begin
        pointer[position] <= '0;
      end
    end else if (advance) begin
      for (int position = 0; position < 9; position++) begin
        pointer[position] <= pointer[position] + 4'(present[position]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decode) begin
      for (int position = 0; position < 9; position++) begin
        values[position] <= (mask[position] || !present[position]) ? 8'd0 : selected[position];
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(shift && load_valid));

endmodule
