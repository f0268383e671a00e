module ire_layer_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en = 1'b0,
  input  logic        presetn,
  input  logic        start_request,
  input  logic [6:0]  apb_width,
  input  logic [11:0] apb_height,
  input  logic [15:0] apb_zero_point,
  input  logic [15:0] apb_relu6,
  input  logic        weights_quiet,
  input  logic        layer_done,
  output logic        start_acknowledge,
  output logic        start_pending,
  output logic        weights_idle,
  output logic        layer_start,
  output logic        layer_running,
  output logic [6:0]  width,
  output logic [11:0] height,
  output logic [7:0]  expansion_clamp,
  output logic [7:0]  depthwise_clamp,
  output logic [8:0]  zero_offset,
  output logic [18:0] total_pixels
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RUN,
    FINISH
  } state_t;

  // beats are taken from the ninth cycle after the core reset ends
  localparam logic [2:0] WAKE_CYCLES = 3'd5;

  // an APB reset that falls before the sixth clk edge after the request rose
  // cancels the start, and its synchronizer takes up to three edges to show it
  localparam logic [2:0] WAIT_LAST = 3'd5;

  state_t      state;
  logic        request_sync;
  logic        apb_running;
  logic        request_seen_low;
  logic [2:0]  wait_count;
  logic [2:0]  wake_count;
  logic        streams_enable;
  logic [7:0]  residual_zero;
  logic [7:0]  output_zero;
  logic        gclk_config;
  logic        gclk_sizes;

  // start crossings
  // No reset clears these synchronizers, so the request and the APB reset
  // reach the state, acknowledge and start registers only through both
  // stages, never between clk edges. The configuration resets a pclk cycle
  // after the request has fallen.
  ire_sync u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (start_request),
    .sync_out (request_sync)
  );

  ire_sync u_apb_state_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (presetn),
    .sync_out (apb_running)
  );

  assign streams_enable = wake_count == WAKE_CYCLES;
  assign start_pending = request_sync & request_seen_low;
  assign weights_idle = streams_enable & (state == IDLE);
  assign layer_running = state == RUN;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state             <= IDLE;
      wait_count        <= 3'd0;
      wake_count        <= 3'd0;
      request_seen_low  <= 1'b0;
      start_acknowledge <= 1'b0;
      layer_start       <= 1'b0;
    end else begin
      layer_start <= 1'b0;
      if (!streams_enable) begin
        wake_count <= wake_count + 3'd1;
      end
      if (!request_sync) begin
        request_seen_low <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (start_pending & apb_running & weights_quiet & streams_enable) begin
            state      <= WAIT;
            wait_count <= 3'd0;
          end
        end
        WAIT: begin
          if (!request_sync || !apb_running) begin
            state <= IDLE;
          end else if (wait_count == WAIT_LAST) begin
            state             <= RUN;
            start_acknowledge <= 1'b1;
            layer_start       <= 1'b1;
          end else begin
            wait_count <= wait_count + 3'd1;
          end
        end
        RUN: begin
          if (layer_done && !request_sync) begin
            state             <= IDLE;
            start_acknowledge <= 1'b0;
          end else if (layer_done) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (!request_sync) begin
            state             <= IDLE;
            start_acknowledge <= 1'b0;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // configuration sample
  // the APB registers are held while the request is high, so they are taken
  // as stable data when the synchronized request qualifies them. The layer's
  // registers have no reset, so their gates take none and hold through one.
  ire_clock_gate u_gate_config (
    .clk     (clk),
    .enable  ((state == IDLE) & start_pending & apb_running & weights_quiet & streams_enable),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .gclk    (gclk_config)
  );

  always_ff @(posedge gclk_config) begin
    width           <= apb_width;
    height          <= apb_height;
    residual_zero   <= apb_zero_point[7:0];
    output_zero     <= apb_zero_point[15:8];
    expansion_clamp <= apb_relu6[7:0];
    depthwise_clamp <= apb_relu6[15:8];
  end

  // layer sizes
  ire_clock_gate u_gate_sizes (
    .clk     (clk),
    .enable  (state == WAIT),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .gclk    (gclk_sizes)
  );

  always_ff @(posedge gclk_sizes) begin
    total_pixels <= 19'(width) * 19'(height);
    zero_offset  <= {1'b0, output_zero} - {1'b0, residual_zero};
  end

endmodule
