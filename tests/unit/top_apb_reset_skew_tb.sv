`timescale 1ps / 1ps

module top_apb_reset_skew_lane #(
  parameter int LAYER_CYCLES = 96
) (
  input  logic        pclk,
  input  logic        clk,
  input  logic        presetn,
  input  logic        rst_n,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        start_request,
  output logic        irq_level,
  output int          layers_started,
  output int          layers_finished,
  output int          acknowledge_clear_ps,
  output int          acknowledge_data_ps,
  output int          core_state_clear_ps,
  output logic        done_event
);

  logic        test_mode = 1'b0;
  logic        apb_rst_n;
  logic        core_rst_n;
  logic        start_acknowledge;
  logic [6:0]  width;
  logic [11:0] height;
  logic [15:0] zero_point;
  logic [15:0] relu6;

  ire_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .sync_rst_n  (apb_rst_n)
  );

  // the port list differs between versions, so every port is connected by name
  ire_apb_regs u_apb_regs (.*);

  assign acknowledge_clear_ps = u_apb_regs.u_acknowledge_sync.clear_delay;
  assign acknowledge_data_ps  = u_apb_regs.u_acknowledge_sync.data_delay;
  assign core_state_clear_ps  = u_apb_regs.u_core_state_sync.clear_delay;

  // an if on an unknown event keeps DONE at 0, so the event itself is watched
  assign done_event = u_apb_regs.done_event;

  // core side of the start handshake
  typedef enum logic [1:0] {IDLE, WAIT, RUN, FINISH} core_state_t;

  core_state_t state;
  logic        request_sync;
  logic        request_seen_low;
  int          count;

  ire_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  ire_sync u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (start_request),
    .sync_out (request_sync)
  );

  initial begin
    layers_started = 0;
    layers_finished = 0;
  end

  // a reset caught while it settles is taken or missed at random
  always @(posedge clk) begin
    if (core_rst_n === 1'b0 || (core_rst_n !== 1'b1 && $urandom_range(1, 0))) begin
      state             <= IDLE;
      count             <= 0;
      request_seen_low  <= 1'b0;
      start_acknowledge <= 1'b0;
    end else begin
      if (request_sync === 1'b0) begin
        request_seen_low <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (request_sync === 1'b1 && request_seen_low) begin
            state <= WAIT;
            count <= 0;
          end
        end
        WAIT: begin
          if (request_sync !== 1'b1) begin
            state <= IDLE;
          end else if (count == 2) begin
            state             <= RUN;
            count             <= 0;
            start_acknowledge <= 1'b1;
            layers_started    <= layers_started + 1;
          end else begin
            count <= count + 1;
          end
        end
        RUN: begin
          if (count == LAYER_CYCLES - 1) begin
            state           <= FINISH;
            layers_finished <= layers_finished + 1;
          end else begin
            count <= count + 1;
          end
        end
        FINISH: begin
          if (request_sync === 1'b0) begin
            state             <= IDLE;
            start_acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule

module top_apb_reset_skew_tb;

  localparam int LANES = 16;
  localparam int PHASES = 500;
  localparam int PHASE_STEP = 10;

  localparam logic [11:0] CTRL = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] IRQ_STATUS = 12'h010;
  localparam logic [11:0] IRQ_ENABLE = 12'h014;
  localparam logic [11:0] WIDTH = 12'h020;
  localparam logic [11:0] HEIGHT = 12'h024;

  logic              pclk = 1'b0;
  logic              clk = 1'b0;
  logic              presetn = 1'b1;
  logic              rst_n = 1'b1;
  logic [11:0]       apb_paddr = '0;
  logic              apb_psel = 1'b0;
  logic              apb_penable = 1'b0;
  logic              apb_pwrite = 1'b0;
  logic [31:0]       apb_pwdata = '0;
  logic [31:0]       apb_prdata [LANES];
  logic [LANES-1:0]  apb_pready;
  logic [LANES-1:0]  apb_pslverr;
  logic [LANES-1:0]  start_request;
  logic [LANES-1:0]  irq_level;
  logic [LANES-1:0]  done_event;
  int                layers_started [LANES];
  int                layers_finished [LANES];
  int                acknowledge_clear_ps [LANES];
  int                acknowledge_data_ps [LANES];
  int                core_state_clear_ps [LANES];

  logic [31:0]       read_data [LANES];
  logic [LANES-1:0]  read_error;
  logic [LANES-1:0]  irq_raised;
  logic [LANES-1:0]  irq_unknown;
  logic [LANES-1:0]  event_unknown;

  int errors = 0;
  int reset_misses = 0;
  int phase;

  always #2500 pclk = ~pclk;

  // clk runs on its own, at a phase that drifts against pclk
  initial begin
    #313;
    forever begin
      clk = 1'b1;
      #470;
      clk = 1'b0;
      #471;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    top_apb_reset_skew_lane u_lane (
      .pclk                 (pclk),
      .clk                  (clk),
      .presetn              (presetn),
      .rst_n                (rst_n),
      .apb_paddr            (apb_paddr),
      .apb_psel             (apb_psel),
      .apb_penable          (apb_penable),
      .apb_pwrite           (apb_pwrite),
      .apb_pwdata           (apb_pwdata),
      .apb_prdata           (apb_prdata[lane]),
      .apb_pready           (apb_pready[lane]),
      .apb_pslverr          (apb_pslverr[lane]),
      .start_request        (start_request[lane]),
      .irq_level            (irq_level[lane]),
      .layers_started       (layers_started[lane]),
      .layers_finished      (layers_finished[lane]),
      .acknowledge_clear_ps (acknowledge_clear_ps[lane]),
      .acknowledge_data_ps  (acknowledge_data_ps[lane]),
      .core_state_clear_ps  (core_state_clear_ps[lane]),
      .done_event           (done_event[lane])
    );

    always @(negedge pclk) begin
      if (irq_level[lane] !== 1'b0) irq_raised[lane] = 1'b1;
      if ($isunknown(irq_level[lane])) irq_unknown[lane] = 1'b1;
    end

    always @(posedge pclk) begin
      if ($isunknown(done_event[lane])) event_unknown[lane] = 1'b1;
    end
  end

  function automatic string skews(input int lane);
    return $sformatf("acknowledge sync clear %0d ps, data %0d ps, core-state sync clear %0d ps",
                     acknowledge_clear_ps[lane], acknowledge_data_ps[lane], core_state_clear_ps[lane]);
  endfunction

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $error("FAIL %0t: %s", $time, what);
    end
  endtask

  // one transfer, the same on every lane
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (apb_pready !== '1);
    read_data   = apb_prdata;
    read_error  = apb_pslverr;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data);
    apb(1'b1, address, data);
    for (int lane = 0; lane < LANES; lane++) begin
      check(read_error[lane] === 1'b0, $sformatf("lane %0d: write %03h = %0h refused", lane, address, data));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    apb(1'b0, address, 32'd0);
    for (int lane = 0; lane < LANES; lane++) begin
      check(read_error[lane] === 1'b0 && read_data[lane] === value,
            $sformatf("lane %0d: %s, read %03h = %08h, expected %08h", lane, what, address, read_data[lane], value));
    end
  endtask

  // polls STATUS until every lane shows the wanted bits
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input bit request_low,
                             input int limit, input string what);
    for (int poll = 0; poll < limit; poll++) begin
      bit all = 1'b1;
      apb(1'b0, STATUS, 32'd0);
      for (int lane = 0; lane < LANES; lane++) begin
        if ((read_data[lane] & mask) !== value || (request_low && start_request[lane] !== 1'b0)) all = 1'b0;
      end
      if (all) return;
    end
    check(1'b0, $sformatf("phase %0d ps: %s not seen in %0d reads", phase, what, limit));
  endtask

  // a layer without reset must end with DONE and irq_level set
  task automatic normal_layer(input string what);
    int started [LANES];
    int finished [LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      started[lane] = layers_started[lane];
      finished[lane] = layers_finished[lane];
    end
    write_expect(CTRL, 32'd1);
    wait_status(32'h1, 32'h1, 1'b1, 10, {what, ": acknowledge"});
    wait_status(32'h3, 32'h0, 1'b0, 40, {what, ": end of the layer"});
    read_expect(IRQ_STATUS, 32'd1, {what, ": DONE after the layer"});
    for (int lane = 0; lane < LANES; lane++) begin
      check(irq_level[lane] === 1'b1, $sformatf("lane %0d: %s: irq_level %b after the layer", lane, what, irq_level[lane]));
      check(layers_started[lane] == started[lane] + 1 && layers_finished[lane] == finished[lane] + 1,
            $sformatf("lane %0d: %s: the core did not run exactly one layer", lane, what));
    end
    write_expect(IRQ_STATUS, 32'd1);
    @(negedge pclk);
    for (int lane = 0; lane < LANES; lane++) begin
      check(irq_level[lane] === 1'b0, $sformatf("lane %0d: %s: irq_level %b after clearing DONE", lane, what, irq_level[lane]));
    end
  endtask

  // a core reset that falls phase ps after a pclk edge while a layer runs
  task automatic reset_layer();
    int finished [LANES];
    bit missed = 1'b0;

    write_expect(CTRL, 32'd1);
    wait_status(32'h1, 32'h1, 1'b1, 10, "acknowledge before the reset");
    for (int lane = 0; lane < LANES; lane++) begin
      finished[lane] = layers_finished[lane];
    end
    irq_raised = '0;
    irq_unknown = '0;
    event_unknown = '0;

    @(posedge pclk);
    #(phase);
    rst_n = 1'b0;
    repeat (6) @(posedge pclk);
    read_expect(STATUS, 32'h2, "CORE_RESET and BUSY during the reset");
    #(1777);
    rst_n = 1'b1;

    wait_status(32'h2, 32'h0, 1'b0, 6, "end of CORE_RESET");
    apb(1'b0, STATUS, 32'd0);
    for (int lane = 0; lane < LANES; lane++) begin
      check(read_data[lane] === 32'h0, $sformatf("lane %0d, phase %0d ps: STATUS %08h after the reset, start left hanging",
                                                 lane, phase, read_data[lane]));
    end
    apb(1'b0, IRQ_STATUS, 32'd0);
    @(negedge pclk);
    for (int lane = 0; lane < LANES; lane++) begin
      check(layers_finished[lane] == finished[lane],
            $sformatf("lane %0d, phase %0d ps: the layer ended before the reset, the case is void", lane, phase));
      if (read_data[lane] !== 32'h0 || irq_raised[lane] || irq_unknown[lane] || event_unknown[lane]) begin
        missed = 1'b1;
        check(1'b0, $sformatf("lane %0d, phase %0d ps: abandoned layer reported, DONE %b, irq_level %s, completion event %s (%s)",
                              lane, phase, read_data[lane][0],
                              irq_unknown[lane] ? "unknown" : irq_raised[lane] ? "1" : "0",
                              event_unknown[lane] ? "unknown" : "known", skews(lane)));
      end
    end
    if (missed) begin
      reset_misses++;
      write_expect(IRQ_STATUS, 32'd1);
    end
  endtask

  initial begin
    #100;
    presetn = 1'b0;
    rst_n = 1'b0;
    repeat (40) @(posedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;

    for (int lane = 0; lane < LANES; lane++) begin
      $display("lane %0d: %s", lane, skews(lane));
    end

    wait_status(32'h2, 32'h0, 1'b0, 10, "end of the first reset");
    write_expect(WIDTH, 32'd8);
    write_expect(HEIGHT, 32'd4);
    write_expect(IRQ_ENABLE, 32'd1);
    read_expect(IRQ_STATUS, 32'd0, "DONE after reset");
    normal_layer("first layer");

    for (phase = 0; phase < PHASES * PHASE_STEP; phase += PHASE_STEP) begin
      reset_layer();
      normal_layer($sformatf("layer after the reset at phase %0d ps", phase));
    end

    $display("top_apb_reset_skew_tb: %0d reset phases on %0d lanes in %0t, %0d phases with a reported layer",
             PHASES, LANES, $time, reset_misses);
    if (errors == 0) begin
      $display("top_apb_reset_skew_tb: PASS");
    end else begin
      $display("top_apb_reset_skew_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
