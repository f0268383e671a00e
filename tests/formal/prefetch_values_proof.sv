module prefetch_values_proof (
  input logic         clk,
  input logic         rst_n,
  input logic         layer_load,
  input logic [6:0]   next_width,
  input logic [11:0]  next_height,
  input logic         read_slot,
  input logic         start_slot,
  input logic [11:0]  written_row,
  input logic [6:0]   written_column,
  input logic [63:0]  load_data [3],
  input logic         pixel_taken,
  input logic [7:0]   clamp,
  input logic         tap_write,
  input logic [4:0]   tap_address,
  input logic [45:0]  tap_data,
  input logic [45:0]  bias_word
);

  logic [6:0]  width;
  logic [11:0] height;

  logic [2:0]  read_rows [2];
  logic [1:0]  read_base [2];
  logic [7:0]  read_address [2];
  logic        load_valid [2];
  logic        load_right [2];
  logic [1:0]  load_word [2];
  logic [2:0]  load_rows [2];
  logic        ready [2];
  logic [11:0] row [2];
  logic [6:0]  column [2];

  logic        shift;
  logic        decode;
  logic [3:0]  channel;
  logic        advance;
  logic [8:0]  mask;
  logic [7:0]  values [2][9];
  logic        bias_read;
  logic [3:0]  bias_channel;
  logic        out_valid;
  logic [3:0]  out_channel;
  logic [7:0]  out_value;

  // layer registers as the front holds them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      width  <= '0;
      height <= '0;
    end else if (layer_load) begin
      width  <= next_width;
      height <= next_height;
    end
  end

  ire_front_prefetch u_prefetch (
    .clk            (clk),
    .rst_n          (rst_n),
    .layer_load     (layer_load),
    .width          (width),
    .height         (height),
    .read_slot      (read_slot),
    .advance        (shift),
    .written_row    (written_row),
    .written_column (written_column),
    .read_rows      (read_rows[0]),
    .read_base      (read_base[0]),
    .read_address   (read_address[0]),
    .load_valid     (load_valid[0]),
    .load_right     (load_right[0]),
    .load_word      (load_word[0]),
    .load_rows      (load_rows[0]),
    .ready          (ready[0]),
    .row            (row[0]),
    .column         (column[0])
  );

  ire_front_prefetch_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .layer_load     (layer_load),
    .width          (width),
    .height         (height),
    .read_slot      (read_slot),
    .advance        (shift),
    .written_row    (written_row),
    .written_column (written_column),
    .read_rows      (read_rows[1]),
    .read_base      (read_base[1]),
    .read_address   (read_address[1]),
    .load_valid     (load_valid[1]),
    .load_right     (load_right[1]),
    .load_word      (load_word[1]),
    .load_rows      (load_rows[1]),
    .ready          (ready[1]),
    .row            (row[1]),
    .column         (column[1])
  );

  ire_front_depthwise u_depthwise (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .width        (width),
    .height       (height),
    .clamp        (clamp),
    .start_slot   (start_slot),
    .window_ready (ready[0]),
    .row          (row[0]),
    .column       (column[0]),
    .shift        (shift),
    .decode       (decode),
    .channel      (channel),
    .advance      (advance),
    .mask         (mask),
    .values       (values[0]),
    .tap_write    (tap_write),
    .tap_address  (tap_address),
    .tap_data     (tap_data),
    .bias_read    (bias_read),
    .bias_channel (bias_channel),
    .bias_word    (bias_word),
    .out_valid    (out_valid),
    .out_channel  (out_channel),
    .out_value    (out_value),
    .pixel_taken  (pixel_taken)
  );

  // Both windows take the same bank data. The banks see the same writes with and without the mutant,
  // and a read changes no word, so a read of both at the same address in the same cycle returns the same word.
  ire_front_window u_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .load_valid (load_valid[0]),
    .load_right (load_right[0]),
    .load_word  (load_word[0]),
    .load_rows  (load_rows[0]),
    .load_data  (load_data),
    .shift      (shift),
    .decode     (decode),
    .channel    (channel),
    .advance    (advance),
    .mask       (mask),
    .values     (values[0])
  );

  ire_front_window u_mutant_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .load_valid (load_valid[1]),
    .load_right (load_right[1]),
    .load_word  (load_word[1]),
    .load_rows  (load_rows[1]),
    .load_data  (load_data),
    .shift      (shift),
    .decode     (decode),
    .channel    (channel),
    .advance    (advance),
    .mask       (mask),
    .values     (values[1])
  );

  // environment: reset first, one state of the window and its loads at power-up, and layer sizes within the specified limits
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (u_mutant_window.pixel == u_window.pixel);
      assume (load_valid[1] == load_valid[0] && load_right[1] == load_right[0] && load_word[1] == load_word[0]
              && load_rows[1] == load_rows[0]);
    end
    if (layer_load) assume (next_width >= 7'd1 && next_width <= 7'd80 && next_height != 12'd0);
  end

  // the depthwise array multiplies nothing but the values, so every value after the first decode must agree
  logic decoded = 1'b0;
  always_ff @(posedge clk) begin
    if (started && decode) decoded <= 1'b1;
  end

  always_comb begin
    if (started && decoded) begin
      for (int position = 0; position < 9; position++)
        assert (values[1][position] == values[0][position]);
    end
  end

  // helpers for the induction, which the fault task leaves out so that it fails on the values themselves
`ifndef VALUES_ONLY

  // prefetch: as in the proof of the prefetch alone, and the loads that both make go to the same place
  always_comb begin
    if (started) begin
      assert (!shift || ready[0]);
      assert (row[1] == row[0] && column[1] == column[0] && ready[1] == ready[0]);
      assert (row[0] <= height);
      if (row[0] == height) assert (column[0] == 7'd0 && !ready[0]);
      if (row[0] < height) assert (column[0] < width);
      if (read_rows[1] != read_rows[0]) assert (row[0] == height);
      if (row[0] < height) begin
        assert (read_rows[1] == read_rows[0] && read_address[1] == read_address[0]);
        assert (u_mutant.issued == u_prefetch.issued);
        if (load_valid[1] != load_valid[0])
          assert (row[0] == 12'd0 && column[0] == 7'd0 && u_prefetch.issued == 3'd0 && !load_valid[0]);
      end
      if (load_valid[0]) assert (load_valid[1] && load_right[1] == load_right[0] && load_word[1] == load_word[0]
                                 && load_rows[1] == load_rows[0]);
    end
  end

  // The mutant's own loads fall at row H, where the array can only be busy with the layer's last output,
  // and in the next layer's first cycle. Both times the right column is masked or the array is idle.
  always_comb begin
    if (started) begin
      if (row[0] == height && u_depthwise.busy) assert (u_depthwise.edge_right);
      if (load_valid[1] && !load_valid[0] && u_depthwise.busy) assert (u_depthwise.edge_right);
    end
  end

  // window columns: what the running output uses, and what the next output will use once its loads are in
  function automatic logic same_word(logic [143:0] first, logic [143:0] other, int word);
    case (word)
      0:       return first[63:0] == other[63:0];
      1:       return first[127:64] == other[127:64];
      default: return first[143:128] == other[143:128];
    endcase
  endfunction

  logic row_used [3];
  logic right_landed [3];
  logic next_landed [3];

  always_comb begin
    row_used[0] = row[0] != 12'd0;
    row_used[1] = 1'b1;
    row_used[2] = row[0] != height - 1'b1;
    for (int word = 0; word < 3; word++) begin
      right_landed[word] = column[0] == 7'd0 && u_prefetch.issued > 3'(word)
                        && !(load_valid[0] && load_right[0] && load_word[0] == 2'(word));
      next_landed[word]  = u_prefetch.issued > ((column[0] == 7'd0) ? 3'(word + 3) : 3'(word))
                        && !(load_valid[0] && !load_right[0] && load_word[0] == 2'(word));
    end
  end

  always_comb begin
    if (started) begin
      for (int position = 0; position < 9; position++) begin
        if (!mask[position]) begin
          assert (u_mutant_window.pointer[position] == u_window.pointer[position]);
          if (u_depthwise.busy)
            assert (u_mutant_window.pixel[position % 3][position / 3] == u_window.pixel[position % 3][position / 3]);
        end
      end
      if (row[0] < height) begin
        for (int line = 0; line < 3; line++) begin
          if (row_used[line]) begin
            if (column[0] != 7'd0)
              assert (u_mutant_window.pixel[1][line] == u_window.pixel[1][line]
                      && u_mutant_window.pixel[2][line] == u_window.pixel[2][line]);
            for (int word = 0; word < 3; word++) begin
              if (right_landed[word]) assert (same_word(u_mutant_window.pixel[2][line], u_window.pixel[2][line], word));
              if (next_landed[word]) assert (same_word(u_mutant_window.pixel[3][line], u_window.pixel[3][line], word));
            end
          end
        end
      end
    end
  end

`endif

endmodule
