// Clock gate of one register group: the kit's integrated clock gate (a latch
// that is open while clk is low, and an AND), behind one wrapper so that every
// gate of the design is built the same way.
//
// - enable: the group loads at the next rising edge of clk. It must be settled
//   before clk rises at the gate, so it comes from registers through few gates.
// - rst_n: the domain's synchronous reset, active low, ORed into the enable so
//   that registers behind a closed gate still reset (review row R7). A group
//   without a reset ties it high, so that the gate opens exactly in the cycles
//   in which the group loaded before.
// - scan_en: the gate's test enable. In shift every gate is open and every
//   flip-flop shifts; in capture the gates follow their enables (review row P4).
//
// Synthesis keeps the instance as written; the project's own simulations take
// the cell's model from models/ICGx1_ASAP7_75t_R.sv.
module ire_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic scan_en,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable | !rst_n),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
