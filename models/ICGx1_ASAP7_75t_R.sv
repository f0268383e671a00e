// Model of the kit's integrated clock gate ICGx1_ASAP7_75t_R for the project's
// own simulations, written from its Liberty state table: the latch IQ follows
// ENA | SE while CLK is low and holds while CLK is high; GCLK = CLK & IQ.
// The sign-off command brings its own model of kit cells and does not read this.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic iq;

  always_latch begin
    if (!CLK) iq = ENA | SE;
  end

  assign GCLK = CLK & iq;

endmodule
