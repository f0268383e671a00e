module front_sparse_encoder_tb;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         in_valid;
  logic [3:0]   in_channel;
  logic [7:0]   in_value;
  logic         out_valid;
  logic         out_ready;
  logic [15:0]  out_bitmap;
  logic [127:0] out_values;

  logic [143:0] expected [$];
  int           errors = 0;
  int           checked = 0;

  always #5 clk = !clk;

  ire_front_sparse_encoder dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .in_valid   (in_valid),
    .in_channel (in_channel),
    .in_value   (in_value),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_bitmap (out_bitmap),
    .out_values (out_values)
  );

  always @(posedge clk) begin
    if (rst_n && out_valid && out_ready) begin
      if (expected.size() == 0 || {out_bitmap, out_values} != expected[0]) begin
        $error("pixel %0d: got %h %h", checked, out_bitmap, out_values);
        errors++;
      end
      if (expected.size() != 0) void'(expected.pop_front());
      checked++;
    end
  end

  // one pixel, channels in order with random gaps; waits while an earlier pixel is unsent
  task automatic send_pixel(int zero_percent);
    logic [15:0]  bitmap = '0;
    logic [127:0] values = '0;
    int           count = 0;
    while (expected.size() > 1 || (expected.size() == 1 && !(out_valid && out_ready))) @(negedge clk);
    for (int channel = 0; channel < 16; channel++) begin
      in_valid   = 1'b1;
      in_channel = 4'(channel);
      in_value   = ($urandom_range(0, 99) < zero_percent) ? 8'd0 : 8'($urandom_range(1, 255));
      if (in_value != 0) begin
        bitmap[channel] = 1'b1;
        values[8*count +: 8] = in_value;
        count++;
      end
      @(negedge clk);
      in_valid = 1'b0;
      repeat ($urandom_range(0, 1)) @(negedge clk);
    end
    expected.push_back({bitmap, values});
  endtask

  initial begin
    rst_n     = 1'b0;
    in_valid  = 1'b0;
    out_ready = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    fork
      begin
        for (int n = 0; n < 600; n++) send_pixel((n % 6) * 20);
      end
      begin
        forever begin
          out_ready = ($urandom_range(0, 3) != 0);
          @(negedge clk);
        end
      end
    join_any
    out_ready = 1'b1;
    repeat (40) @(negedge clk);
    if (expected.size() != 0 || checked != 600) begin
      $error("%0d pixels sent, %0d left", checked, expected.size());
      errors++;
    end
    if (errors == 0) $display("front_sparse_encoder_tb: pass, %0d pixels", checked);
    else $error("front_sparse_encoder_tb: %0d errors", errors);
    $finish;
  end

endmodule
