module ire_psum_probe (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] part_id,
  input logic       psum_valid
);

  // +lockstep_fault shows partition 7's psum_valid one cycle late, for a run
  // that must fail on the lockstep check
  bit fault = 1'b0;
  bit previous = 1'b0;

  initial fault = $test$plusargs("lockstep_fault");

  always @(negedge clk) begin
    ire_tb_pkg::psum_valid_seen[part_id] = (fault && part_id == 3'd7) ? previous : psum_valid === 1'b1;
    ire_tb_pkg::part_running_seen[part_id] = rst_n === 1'b1;
    previous = psum_valid === 1'b1;
  end

endmodule

bind ire_part ire_psum_probe u_psum_probe (
  .clk        (clk),
  .rst_n      (rst_n),
  .part_id    (part_id),
  .psum_valid (psum_valid)
);
