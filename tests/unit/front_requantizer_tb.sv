module front_requantizer_tb;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         in_valid;
  logic [3:0]   in_tag;
  logic [20:0]  in_sum;
  logic [45:0]  parameters;
  logic [7:0]   clamp;
  logic         out_valid;
  logic [3:0]   out_tag;
  logic [7:0]   out_value;

  int           expected [$];
  int           expected_tag [$];
  int           errors = 0;
  int           checked = 0;

  always #5 clk = !clk;

  ire_front_requantizer #(
    .SUM_WIDTH (21),
    .TAG_WIDTH (4)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_tag     (in_tag),
    .in_sum     (in_sum),
    .parameters (parameters),
    .clamp      (clamp),
    .out_valid  (out_valid),
    .out_tag    (out_tag),
    .out_value  (out_value)
  );

  function automatic int reference(longint sum, longint bias, longint multiplier, int shift, int limit);
    longint value;
    value = sum + bias;
    if (value > 64'sd8388607) value = 64'sd8388607;
    if (value < -64'sd8388608) value = -64'sd8388608;
    value = value * multiplier;
    if (shift > 0) value = value + (64'sd1 <<< (shift - 1));
    value = value >>> shift;
    if (value < 0) return 0;
    if (value > limit) return limit;
    return int'(value);
  endfunction

  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (expected.size() == 0) begin
        $error("unexpected result %0d", out_value);
        errors++;
      end else begin
        if (out_value != 8'(expected[0]) || out_tag != 4'(expected_tag[0])) begin
          $error("result %0d tag %0d, expected %0d tag %0d", out_value, out_tag, expected[0], expected_tag[0]);
          errors++;
        end
        void'(expected.pop_front());
        void'(expected_tag.pop_front());
        checked++;
      end
    end
  end

  task automatic apply(longint sum, longint bias, longint multiplier, int shift);
    in_valid   = 1'b1;
    in_tag     = 4'($urandom());
    in_sum     = 21'(sum);
    parameters = {6'(shift), 16'(multiplier), 24'(bias)};
    expected.push_back(reference(sum, bias, multiplier, shift, int'(clamp)));
    expected_tag.push_back(int'(in_tag));
    @(negedge clk);
    in_valid = 1'b0;
    repeat ($urandom_range(0, 2)) @(negedge clk);
  endtask

  initial begin
    rst_n    = 1'b0;
    in_valid = 1'b0;
    clamp    = 8'd255;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    // exact halves round up, on both signs
    apply(3, 0, 1, 1);
    apply(5, 0, 1, 1);
    apply(-3, 0, 1, 1);
    apply(-1, 0, 1, 1);
    apply(1, 0, 1, 1);
    apply(7, 0, 1, 2);
    apply(6, 0, 1, 2);
    apply(200, 0, 1, 0);
    // bias saturation and the widest product
    apply(1048575, 8388607, 65535, 16);
    apply(-1048576, -8388608, 65535, 16);
    apply(1048575, 8388000, 65535, 15);
    apply(1000, 0, 65535, 63);
    apply(1000, 0, 65535, 40);
    apply(-1000, 0, 65535, 63);
    apply(521, 0, 1, 1);
    apply(509, 0, 1, 1);
    apply(510, 0, 1, 1);
    apply(511, 0, 1, 1);
    for (int n = 0; n < 4000; n++) begin
      // the clamp is a layer constant, so it changes only with the pipeline empty
      if (n % 500 == 0) begin
        repeat (8) @(negedge clk);
        clamp = 8'($urandom_range(0, 255));
      end
      apply(longint'($urandom_range(0, 2097151)) - 1048576,
            longint'($urandom_range(0, 16777215)) - 8388608,
            $urandom_range(0, 65535),
            ($urandom_range(0, 3) == 0) ? $urandom_range(0, 63) : $urandom_range(10, 30));
    end
    repeat (10) @(negedge clk);
    if (expected.size() != 0) begin
      $error("%0d results missing", expected.size());
      errors++;
    end
    if (errors == 0) $display("front_requantizer_tb: pass, %0d results", checked);
    else $error("front_requantizer_tb: %0d errors", errors);
    $finish;
  end

endmodule
