module ire_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic sync_reset,
  input  logic test_mode,
  output logic gated_clk
);

  // the reset opens the gate, so registers behind it still see their synchronous reset
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable | sync_reset),
    .SE   (test_mode),
    .GCLK (gated_clk)
  );

endmodule
