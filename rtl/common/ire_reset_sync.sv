module ire_reset_sync #(
  parameter int unsigned STAGES = 2
) (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  // test mode hands the reset pin straight to the registers, so scan controls it
  assign sync_rst_n = test_mode ? async_rst_n : stage[STAGES-1];

endmodule
