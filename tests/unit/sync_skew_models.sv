`timescale 1ps / 1ps

module ire_sync #(
  parameter int unsigned STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic async_in,
  output logic sync_out
);

  localparam time WINDOW = 20;

  int unsigned clear_delay;
  int          resolve_seed;
  int unsigned data_delay;
  logic        clear_n = 1'b1;
  logic        data;
  time         data_time = 0;
  time         clock_time = 0;
  logic        unsettled = 1'b0;
  logic [STAGES-1:0] stage;

  // wire delays of this instance
  // every process starts from the run's seed, so the instance path is mixed in
  initial begin
    string       path;
    int unsigned clear_skew;
    int unsigned data_skew;
    path = $sformatf("%m");
    resolve_seed = $urandom();
    foreach (path[i]) resolve_seed = resolve_seed * 31 + path[i];
    process::self().srandom(resolve_seed);
    clear_skew = 200;
    data_skew = 200;
    void'($value$plusargs("clear_skew_ps=%d", clear_skew));
    void'($value$plusargs("data_skew_ps=%d", data_skew));
    clear_delay = $urandom_range(clear_skew, 0);
    data_delay  = $urandom_range(data_skew, 0);
  end

  always @(rst_n) clear_n <= #(clear_delay) rst_n;
  always @(async_in) data <= #(data_delay) async_in;
  always @(data) data_time = $time;

  // a first stage clocked within the window after its input moved resolves at random
  always @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      if (stage[STAGES-1] !== 1'b0 && $time != clock_time) begin
        unsettled <= 1'b1;
        unsettled <= #(WINDOW) 1'b0;
      end
      stage <= '0;
    end else begin
      clock_time = $time;
      stage <= {stage[STAGES-2:0], ($time - data_time < WINDOW) ? 1'($random(resolve_seed)) : data};
    end
  end

  assign sync_out = unsettled ? 1'bx : stage[STAGES-1];

endmodule

module ire_reset_sync #(
  parameter int unsigned STAGES = 2
) (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  localparam time WINDOW = 20;

  int unsigned clear_delay;
  int          resolve_seed;
  logic        clear_n = 1'b1;
  time         release_time = 0;
  time         clock_time = 0;
  logic        unsettled = 1'b0;
  logic [STAGES-1:0] stage;

  initial begin
    string       path;
    int unsigned clear_skew;
    path = $sformatf("%m");
    resolve_seed = $urandom();
    foreach (path[i]) resolve_seed = resolve_seed * 31 + path[i];
    process::self().srandom(resolve_seed);
    clear_skew = 200;
    void'($value$plusargs("clear_skew_ps=%d", clear_skew));
    clear_delay = $urandom_range(clear_skew, 0);
  end

  always @(async_rst_n) clear_n <= #(clear_delay) async_rst_n;
  always @(posedge clear_n) release_time = $time;

  // a release within the window before an edge is a recovery miss
  always @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      if (stage[STAGES-1] !== 1'b0 && $time != clock_time) begin
        unsettled <= 1'b1;
        unsettled <= #(WINDOW) 1'b0;
      end
      stage <= '0;
    end else begin
      clock_time = $time;
      stage <= {stage[STAGES-2:0], ($time - release_time < WINDOW) ? 1'($random(resolve_seed)) : 1'b1};
    end
  end

  assign sync_rst_n = test_mode ? async_rst_n : (unsettled ? 1'bx : stage[STAGES-1]);

endmodule
