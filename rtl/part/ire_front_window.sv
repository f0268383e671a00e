module ire_front_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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
  /* verilator lint_off MULTIDRIVEN */
  logic [3:0][2:0][143:0] pixel;
  /* verilator lint_on MULTIDRIVEN */
  logic [3:0]   pointer [9];
  logic         present [9];
  logic [7:0]   selected [9];

  logic         gclk_shift;
  logic         gclk_values;
  logic         gclk_right [3][3];
  logic         gclk_next [3][3];

  // the shift by one column at each output
  ire_clock_gate u_gate_shift (
    .clk     (clk),
    .enable  (shift),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .gclk    (gclk_shift)
  );

  always_ff @(posedge gclk_shift) begin
    for (int row = 0; row < 3; row++) begin
      pixel[0][row] <= pixel[1][row];
      pixel[1][row] <= pixel[2][row];
    end
  end

  // column loads from the banks, one gate for each word of the right and next columns
  for (genvar row = 0; row < 3; row++) begin : rows
    for (genvar word = 0; word < 3; word++) begin : words
      localparam int unsigned LOW = 64 * word;
      localparam int unsigned BITS = (word == 2) ? 16 : 64;

      logic load;

      assign load = load_valid && load_rows[row] && ((word == 2) ? load_word[1] : load_word == 2'(word));

      ire_clock_gate u_gate_right (
        .clk     (clk),
        .enable  (shift || (load && load_right)),
        .rst_n   (1'b1),
        .scan_en (scan_en),
        .gclk    (gclk_right[row][word])
      );

      always_ff @(posedge gclk_right[row][word]) begin
        pixel[2][row][LOW +: BITS] <= shift ? pixel[3][row][LOW +: BITS] : load_data[row][BITS-1:0];
      end

      ire_clock_gate u_gate_next (
        .clk     (clk),
        .enable  (!shift && load && !load_right),
        .rst_n   (1'b1),
        .scan_en (scan_en),
        .gclk    (gclk_next[row][word])
      );

      always_ff @(posedge gclk_next[row][word]) begin
        pixel[3][row][LOW +: BITS] <= load_data[row][BITS-1:0];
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

  ire_clock_gate u_gate_values (
    .clk     (clk),
    .enable  (decode),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .gclk    (gclk_values)
  );

  always_ff @(posedge gclk_values) begin
    for (int position = 0; position < 9; position++) begin
      values[position] <= (mask[position] || !present[position]) ? 8'd0 : selected[position];
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(shift && load_valid));

endmodule
