// the request synchronizer clears with presetn, and the register running,
// which it feeds, clears with rst_n alone: must fail on running and nothing else
module case_sync #(
  parameter int unsigned STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic async_in,
  output logic sync_out
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], async_in};
    end
  end

  assign sync_out = stage[STAGES-1];

endmodule

module case_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign sync_rst_n = test_mode ? async_rst_n : stage[1];

endmodule

module reset_crossing_foreign (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic test_mode,
  input  logic start,
  output logic running,
  output logic irq,
  output logic irq_seen
);

  logic core_rst_n;
  logic apb_rst_n;
  logic request;
  logic request_sync;
  logic apb_clk_rst_n;

  case_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  case_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .sync_rst_n  (apb_rst_n)
  );

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= start;
    end
  end

  case_sync u_request_sync (
    .clk      (clk),
    .rst_n    (presetn),
    .async_in (request),
    .sync_out (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      running <= 1'b0;
    end else if (request_sync) begin
      running <= 1'b1;
    end
  end

  // an output synchronizer cleared by presetn, which feeds a register that
  // presetn clears as well
  case_sync #(
    .STAGES (3)
  ) u_irq_sync (
    .clk      (clk),
    .rst_n    (presetn),
    .async_in (request),
    .sync_out (irq)
  );

  // a core register that the APB reset clears through a synchronizer of its own
  case_reset_sync u_apb_clk_reset_sync (
    .clk         (clk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .sync_rst_n  (apb_clk_rst_n)
  );

  always_ff @(posedge clk) begin
    if (!apb_clk_rst_n) begin
      irq_seen <= 1'b0;
    end else if (irq) begin
      irq_seen <= 1'b1;
    end
  end

endmodule
