// Unit bench of ire_clock_gate: a register behind the gate loads only in the
// cycles whose enable is high, resets behind a closed gate, and loads in every
// cycle while scan_en is high; data from a free-clock register is taken at the
// same edge as a free register would take it (no race through the gate).
module clock_gate_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic enable = 1'b0;
  logic scan_en = 1'b0;
  logic gclk;
  logic [7:0] source = '0;
  logic [7:0] gated = '0;
  logic [7:0] expected = '0;
  int errors = 0;

  always #1 clk = ~clk;

  ire_clock_gate dut (
    .clk     (clk),
    .enable  (enable),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // the free register changes at every edge; the gated one must see its old value
  always_ff @(posedge clk) source <= source + 8'd1;
  always_ff @(posedge gclk) begin
    if (!rst_n) gated <= 8'h00;
    else gated <= source;
  end

  // reference: the same register with a hold multiplexer on the free clock
  always_ff @(posedge clk) begin
    if (!rst_n) expected <= 8'h00;
    else if (enable || scan_en) expected <= source;
  end

  always @(negedge clk) begin
    if (gated !== expected) begin
      errors++;
      $display("FAIL at %0t: gated %0h, expected %0h", $time, gated, expected);
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    #0.2 rst_n = 1'b1;
    repeat (2) @(posedge clk);
    for (int i = 0; i < 200; i++) begin
      #0.2;
      enable = ($urandom % 3) == 0;
      scan_en = ($urandom % 7) == 0;
      if (i == 120) rst_n = 1'b0;   // a reset while the gate is closed
      if (i == 124) rst_n = 1'b1;
      @(posedge clk);
    end
    if (errors == 0) $display("PASS clock_gate_tb");
    else $display("FAIL clock_gate_tb: %0d errors", errors);
    $finish;
  end

endmodule
