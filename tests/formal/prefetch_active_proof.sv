module prefetch_active_proof (
  input logic         clk,
  input logic         rst_n,
  input logic         layer_load,
  input logic [6:0]   next_width,
  input logic [11:0]  next_height,
  input logic         read_slot,
  input logic         advance,
  input logic [11:0]  written_row,
  input logic [6:0]   written_column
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
    .advance        (advance),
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
    .advance        (advance),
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

  // environment: reset first, and the depthwise array shifts only when the window is ready
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
    assume (!advance || ready[0]);
  end

  // The mutant issues reads only after a layer's last output has started, and the window is then not
  // ready until the next layer. The last of those loads may land in the new layer's first cycle, before its own reads.
  always_comb begin
    if (started) begin
      assert (row[1] == row[0] && column[1] == column[0] && ready[1] == ready[0]);
      assert (row[0] <= height);
      if (row[0] == height) assert (column[0] == 7'd0 && !ready[0]);
      if (read_rows[1] != read_rows[0]) assert (row[0] == height);
      if (row[0] < height) begin
        assert (read_rows[1] == read_rows[0] && read_address[1] == read_address[0]);
        assert (u_mutant.issued == u_prefetch.issued);
        if (load_valid[1] != load_valid[0])
          assert (row[0] == 12'd0 && column[0] == 7'd0 && u_prefetch.issued == 3'd0 && !load_valid[0]);
      end
    end
  end

endmodule
