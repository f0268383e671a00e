// With clock gates the proofs run multiclock, where the clock is an input like any other and
// could stall; this top drives it instead, rising every second step, so that a proof of depth
// 2N spans the N clock cycles of a single-clock proof of depth N.
module proof_clock;
  reg clk = 1'b0;

  always @($global_clock) clk <= !clk;

  `PROOF u_proof (
    .clk (clk)
  );
endmodule
