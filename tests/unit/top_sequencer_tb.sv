`timescale 1ps / 1ps

module top_sequencer_tb;

  localparam int PARTS = 8;
  localparam int BROADCAST_DELAY = 3;
  localparam int RETURN_DELAY = 2;
  localparam int RESIDUAL_POP_DELAY = 19;
  localparam int OUTPUT_DELAY = 23;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             layer_start = 1'b0;
  logic [6:0]       width;
  logic [11:0]      height;
  logic [18:0]      total_pixels;
  logic             pixel_valid = 1'b0;
  logic [127:0]     pixel_data = '0;
  logic             pixel_pop;
  logic [PARTS-1:0] part_ready = '0;
  logic [PARTS-1:0] psum_ready = '0;
  logic [1:0]       residual_count = 2'd0;
  logic             residual_pop = 1'b0;
  logic             output_taken = 1'b0;
  logic             beat_valid;
  logic [1:0]       beat_kind;
  logic [127:0]     beat_data;
  logic             layer_done;

  int errors = 0;
  int cycle = 0;

  // knobs of the current layer
  int step_min;
  int step_max;
  int pixel_chance;
  int residual_chance;
  int output_chance;
  int residual_left;
  int pixel_next;

  // what the partitions have seen
  int free_slots [PARTS];
  int busy_until [PARTS];
  int queued [PARTS];
  int started [PARTS];
  int finished [PARTS];
  int computing [PARTS];
  int tail_left [PARTS];
  int steps_seen;
  int pixels_seen;
  int drains_seen;
  int last_drain;
  int outputs_waiting;
  int step_issue_cycles [$];

  always #470 clk = ~clk;

  ire_sequencer #(
    .PARTS          (PARTS),
    .OUTPUT_CREDITS (2'd3)
  ) u_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .layer_start     (layer_start),
    .width           (width),
    .height          (height),
    .expansion_clamp (8'd6),
    .depthwise_clamp (8'd7),
    .total_pixels    (total_pixels),
    .pixel_valid     (pixel_valid),
    .pixel_data      (pixel_data),
    .pixel_pop       (pixel_pop),
    .part_ready      (part_ready),
    .psum_ready      (psum_ready),
    .residual_count  (residual_count),
    .residual_pop    (residual_pop),
    .output_taken    (output_taken),
    .beat_valid      (beat_valid),
    .beat_kind       (beat_kind),
    .beat_data       (beat_data),
    .layer_done      (layer_done)
  );

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      if (errors < 10) $error("%0t: %s", $time, what);
    end
  endtask

  // delayed pulses, as through the broadcast and return registers, at most
  // one of each kind a cycle
  int part_ready_due [PARTS][$];
  int psum_ready_due [PARTS][$];
  int residual_pop_due [$];

  task automatic pulse_later(input int delay, input int kind, input int part);
    case (kind)
      0: part_ready_due[part].push_back(cycle + delay);
      1: psum_ready_due[part].push_back(cycle + delay);
      2: residual_pop_due.push_back(cycle + delay);
      default: fork
        begin
          repeat (delay) @(posedge clk);
          outputs_waiting++;
        end
      join_none
    endcase
  endtask

  always @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      part_ready[p] <= 1'b0;
      psum_ready[p] <= 1'b0;
      if (part_ready_due[p].size() > 0 && part_ready_due[p][0] <= cycle) begin
        part_ready[p] <= 1'b1;
        void'(part_ready_due[p].pop_front());
      end
      if (psum_ready_due[p].size() > 0 && psum_ready_due[p][0] <= cycle) begin
        psum_ready[p] <= 1'b1;
        void'(psum_ready_due[p].pop_front());
      end
    end
    residual_pop <= 1'b0;
    if (residual_pop_due.size() > 0 && residual_pop_due[0] <= cycle) begin
      residual_pop <= 1'b1;
      void'(residual_pop_due.pop_front());
    end
    cycle++;
  end

  // beats leaving the sequencer, seen by the partitions three cycles later
  always @(posedge clk) begin
    if (rst_n && beat_valid) begin
      logic [1:0]   kind;
      logic [127:0] data;
      kind = beat_kind;
      data = beat_data;
      if (kind == 2'd2 && data[3:0] == 4'd3) begin
        check(cycle - last_drain >= 8, "DRAINs closer than 8 cycles");
        last_drain = cycle;
        pulse_later(RESIDUAL_POP_DELAY, 2, 0);
        pulse_later(OUTPUT_DELAY, 3, 0);
      end
      if (kind == 2'd0 || (kind == 2'd2 && data[3:0] == 4'd2)) begin
        step_issue_cycles.push_back(cycle);
      end
      fork
        automatic logic [1:0] late_kind = kind;
        automatic logic [127:0] late_data = data;
        begin
          repeat (BROADCAST_DELAY) @(posedge clk);
          arrive(late_kind, late_data);
        end
      join_none
    end
  end

  task automatic arrive(input logic [1:0] kind, input logic [127:0] data);
    if (kind == 2'd2 && data[3:0] == 4'd1) begin
      check(data[10:4] == width && data[22:11] == height && data[30:23] == 8'd6 && data[38:31] == 8'd7,
            "LAYER fields");
      check(steps_seen == 0 && drains_seen == 0, "LAYER after other beats");
      for (int p = 0; p < PARTS; p++) begin
        free_slots[p] = 2;
        queued[p] = 0;
        started[p] = 0;
        finished[p] = 0;
        computing[p] = 0;
        tail_left[p] = 0;
      end
    end else if (kind == 2'd0 || (kind == 2'd2 && data[3:0] == 4'd2)) begin
      check(kind == 2'd0, "STEP command, every step carries a pixel");
      check(steps_seen < width * height, "step beat after the last pixel");
      if (kind == 2'd0) begin
        check(data == 128'(pixels_seen), "pixel out of order");
        pixels_seen++;
      end
      steps_seen++;
      for (int p = 0; p < PARTS; p++) begin
        check(free_slots[p] > 0, $sformatf("step beat with no free slot in partition %0d", p));
        free_slots[p]--;
        queued[p]++;
      end
    end else if (kind == 2'd2 && data[3:0] == 4'd3) begin
      drains_seen++;
      for (int p = 0; p < PARTS; p++) begin
        check(finished[p] > 0, $sformatf("DRAIN with no finished pixel in partition %0d", p));
        finished[p]--;
      end
    end else begin
      check(1'b0, "unknown beat");
    end
  endtask

  task automatic compute_output(input int part);
    fork
      automatic int length = $urandom_range(step_min, step_max);
      begin
        computing[part]++;
        repeat (length) @(posedge clk);
        computing[part]--;
        finished[part]++;
        pulse_later(RETURN_DELAY, 1, part);
      end
    join_none
  endtask

  // partitions: each runs its queued steps one at a time, with its own length
  always @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < PARTS; p++) begin
        int fill;
        fill = ((height < 2) ? height : 2) * width;
        if (queued[p] > 0 && cycle >= busy_until[p] && finished[p] + computing[p] < 16) begin
          queued[p]--;
          free_slots[p]++;
          pulse_later(RETURN_DELAY, 0, p);
          if (started[p] >= fill) begin
            compute_output(p);
          end
          started[p]++;
          busy_until[p] = cycle + $urandom_range(step_min, step_max);
          // with the last pixel in, the rows below need no more steps
          if (started[p] == width * height) begin
            tail_left[p] = fill;
          end
        end else if (tail_left[p] > 0 && cycle >= busy_until[p] && finished[p] + computing[p] < 16) begin
          compute_output(p);
          tail_left[p]--;
          busy_until[p] = cycle + $urandom_range(step_min, step_max);
        end
      end
    end
  end

  // input and residual streams, output back-pressure
  always @(posedge clk) begin
    if (rst_n) begin
      if (pixel_valid && pixel_pop) begin
        pixel_valid <= 1'b0;
        pixel_next++;
      end else if (!pixel_valid && pixel_next < total_pixels && $urandom_range(0, 99) < pixel_chance) begin
        pixel_valid <= 1'b1;
        pixel_data  <= 128'(pixel_next);
      end
      check(!(residual_pop && residual_count == 2'd0), "residual pixel used before it arrived");
      begin
        int count;
        count = residual_count - residual_pop;
        if (count < 2 && residual_left > 0 && $urandom_range(0, 99) < residual_chance) begin
          count++;
          residual_left--;
        end
        residual_count <= 2'(count);
      end
      output_taken <= 1'b0;
      check(outputs_waiting <= 3, "output path overfilled");
      if (outputs_waiting > 0 && $urandom_range(0, 99) < output_chance) begin
        outputs_waiting--;
        output_taken <= 1'b1;
      end
    end
  end

  task automatic run_layer(input int w, input int h, input int shortest, input int longest, input int pixels,
                           input int residuals, input int outputs, output real step_period);
    int start_cycle;
    width = 7'(w);
    height = 12'(h);
    total_pixels = 19'(w * h);
    step_min = shortest;
    step_max = longest;
    pixel_chance = pixels;
    residual_chance = residuals;
    output_chance = outputs;
    residual_left = w * h;
    pixel_next = 0;
    steps_seen = 0;
    pixels_seen = 0;
    drains_seen = 0;
    last_drain = -100;
    step_issue_cycles.delete();
    @(posedge clk);
    layer_start <= 1'b1;
    @(posedge clk);
    layer_start <= 1'b0;
    start_cycle = cycle;
    fork
      begin
        @(posedge clk iff layer_done);
      end
      begin
        repeat (200 * (w * h + 10) + 2000) @(posedge clk);
        check(1'b0, $sformatf("layer %0d x %0d never finished: steps %0d drains %0d finished %0d residuals %0d reserved %0d credit %0d waiting %0d left %0d",
                              w, h, steps_seen, drains_seen, finished[0], residual_count, u_sequencer.residual_reserved,
                              u_sequencer.output_credit, outputs_waiting, residual_left));
      end
    join_any
    disable fork;
    repeat (BROADCAST_DELAY + 1) @(posedge clk);
    check(steps_seen == w * h, $sformatf("%0d steps", steps_seen));
    check(pixels_seen == w * h, "pixel count");
    check(drains_seen == w * h, $sformatf("%0d drains", drains_seen));
    check(outputs_waiting == 0, "outputs left over");
    step_period = real'(step_issue_cycles[$] - step_issue_cycles[0]) / real'(step_issue_cycles.size() - 1);
  endtask

  initial begin
    real period;
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    run_layer(4, 3, 32, 32, 100, 100, 100, period);
    run_layer(1, 1, 32, 40, 50, 50, 50, period);
    run_layer(2, 1, 32, 40, 50, 50, 50, period);
    run_layer(1, 2, 32, 40, 50, 50, 50, period);
    run_layer(3, 5, 20, 70, 30, 20, 10, period);
    run_layer(7, 6, 1, 3, 100, 100, 100, period);
    run_layer(5, 4, 32, 60, 5, 5, 5, period);
    run_layer(6, 4, 1, 3, 100, 2, 100, period);

    // rate with every stream ready: the top must not slow a 32-cycle step
    run_layer(10, 8, 32, 32, 100, 100, 100, period);
    $display("step period %0.2f cycles with 32-cycle partitions", period);
    check(period <= 32.01, "the sequencer adds bubbles to the step");

    // rate with output back-pressure in bursts
    run_layer(6, 6, 32, 44, 100, 100, 60, period);

    if (errors == 0) begin
      $display("top_sequencer_tb: PASS");
    end else begin
      $display("top_sequencer_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
