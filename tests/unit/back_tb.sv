module back_tb #(
  parameter int QUEUE_DEPTH = 4,
  parameter int PSUM_SLOTS = 16
);

  localparam int CAPACITY = QUEUE_DEPTH + PSUM_SLOTS + 3;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         layer_start = 1'b0;
  logic         drain = 1'b0;
  logic         proj_wgt_write = 1'b0;
  logic [4:0]   proj_wgt_address = '0;
  logic [63:0]  proj_wgt_data = '0;
  logic         dw_valid = 1'b0;
  logic [15:0]  dw_bitmap = '0;
  logic [127:0] dw_values = '0;
  logic         dw_ready;
  logic         psum_valid;
  logic [47:0]  psum_data;
  logic         psum_ready;

  always #1 clk = ~clk;

  ire_back #(
    .N           (8),
    .QUEUE_DEPTH (QUEUE_DEPTH),
    .PSUM_SLOTS  (PSUM_SLOTS)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .layer_start      (layer_start),
    .drain            (drain),
    .proj_wgt_write   (proj_wgt_write),
    .proj_wgt_address (proj_wgt_address),
    .proj_wgt_data    (proj_wgt_data),
    .dw_valid         (dw_valid),
    .dw_ready         (dw_ready),
    .dw_bitmap        (dw_bitmap),
    .dw_values        (dw_values),
    .psum_valid       (psum_valid),
    .psum_data        (psum_data),
    .psum_ready       (psum_ready)
  );

  // reference weights, [expanded channel][output channel]
  logic signed [7:0] weights [16][16];

  // expected partial sums of every accepted pixel, oldest first
  logic [383:0] expected [$];

  int errors = 0;
  int cycle = 0;
  int accepted = 0;
  int drained = 0;

  // source settings
  bit source_on = 0;
  int source_gap = 0;
  int source_pace = 0;
  int density = 50;
  bit density_mixed = 0;
  int exact_nonzeros = -1;
  int last_offer = 0;
  int source_pace_list [2] = '{36, 32};
  int stalled_cycles = 0;

  // top settings: 0 stopped, 1 as soon as allowed, 2 sparse
  int drain_mode = 0;
  int latency_min = 1;
  int latency_max = 8;
  int credits = 0;
  int credit_due [$];
  int last_drain = -100;
  int drain_at = -100;
  logic [383:0] draining;
  int drain_gap_min = 1000;
  bit request_layer_start = 0;

  // finish timing
  int finish_cycles [$];
  int finish_nonzeros [$];
  int all_nonzeros [$];
  int finished = 0;
  int held_slots = 0;
  int bypassed = 0;
  int emptying_loads = 0;

  function automatic logic [383:0] project(input logic [15:0] bitmap, input logic [127:0] values);
    int sum [16];
    int index;
    logic [383:0] packed_sums;
    index = 0;
    for (int o = 0; o < 16; o++) begin
      sum[o] = 0;
    end
    for (int e = 0; e < 16; e++) begin
      if (bitmap[e]) begin
        for (int o = 0; o < 16; o++) begin
          sum[o] += int'(weights[e][o]) * int'(values[8 * index +: 8]);
        end
        index++;
      end
    end
    for (int o = 0; o < 16; o++) begin
      packed_sums[24 * o +: 24] = sum[o][23:0];
    end
    return packed_sums;
  endfunction

  task automatic make_pixel(output logic [15:0] bitmap, output logic [127:0] values, output int count);
    int chance;
    chance = density;
    if (density_mixed) begin
      case ($urandom_range(0, 7))
        0: chance = 0;
        1: chance = 100;
        2: chance = 20;
        3: chance = 85;
        default: chance = 50;
      endcase
    end
    bitmap = '0;
    if (exact_nonzeros >= 0) begin
      while ($countones(bitmap) < exact_nonzeros) begin
        bitmap[$urandom_range(0, 15)] = 1'b1;
      end
    end else begin
      for (int e = 0; e < 16; e++) begin
        bitmap[e] = $urandom_range(0, 99) < chance;
      end
    end
    values = '0;
    count = $countones(bitmap);
    for (int i = 0; i < count; i++) begin
      values[8 * i +: 8] = 8'($urandom_range(1, 255));
    end
  endtask

  // source of depthwise pixels and model of the top's drain credits
  always @(posedge clk) begin
    logic [15:0]  bitmap;
    logic [127:0] values;
    int           count;
    int           beat;

    cycle++;
    drain <= 1'b0;
    layer_start <= 1'b0;

    if (rst_n) begin
      if ($isunknown({dw_ready, psum_valid, psum_ready})) begin
        $error("control output unknown in cycle %0d", cycle);
        errors++;
      end

      // pixel transfer
      if (dw_valid && dw_ready) begin
        expected.push_back(project(dw_bitmap, dw_values));
        all_nonzeros.push_back($countones(dw_bitmap));
        accepted++;
        dw_valid <= 1'b0;
      end
      if (dw_valid && !dw_ready) begin
        stalled_cycles++;
      end

      // credits
      if (psum_ready && !layer_start) begin
        credits++;
        if (drain_mode == 2) begin
          credit_due.push_back(cycle + $urandom_range(latency_min, latency_max) + $urandom_range(0, 3) * $urandom_range(0, 100));
        end else begin
          credit_due.push_back(cycle + $urandom_range(latency_min, latency_max));
        end
      end

      // beats
      if (cycle >= drain_at + 2 && cycle <= drain_at + 9) begin
        beat = cycle - drain_at - 2;
        if (psum_valid !== 1'b1) begin
          $error("beat %0d of the drain in cycle %0d missing", beat, drain_at);
          errors++;
        end else if (psum_data !== draining[48 * beat +: 48]) begin
          $error("beat %0d of the drain in cycle %0d: %h, expected %h", beat, drain_at, psum_data,
                 draining[48 * beat +: 48]);
          errors++;
        end
      end else if (psum_valid !== 1'b0) begin
        $error("psum_valid outside a drain in cycle %0d", cycle);
        errors++;
      end

      if (request_layer_start) begin
        // a LAYER command replaces this cycle's drain
        request_layer_start = 0;
        layer_start <= 1'b1;
        dw_valid <= 1'b0;
        expected.delete();
        all_nonzeros.delete();
        finished = 0;
        credits = 0;
        credit_due.delete();
      end else begin
        if (drain_mode != 0 && credits > 0 && cycle + 1 >= last_drain + 8 && cycle + 1 >= credit_due[0]) begin
          drain <= 1'b1;
          credits--;
          void'(credit_due.pop_front());
          if (cycle + 1 - last_drain < drain_gap_min) begin
            drain_gap_min = cycle + 1 - last_drain;
          end
          last_drain = cycle + 1;
          drain_at = cycle + 1;
          if (expected.size() == 0) begin
            $error("psum_ready for a pixel never sent, cycle %0d", cycle);
            errors++;
          end else begin
            draining = expected.pop_front();
          end
          drained++;
        end

        // next pixel
        if (source_on && (!dw_valid || dw_ready) && cycle >= last_offer + source_pace
            && $urandom_range(0, 99) >= source_gap) begin
          make_pixel(bitmap, values, count);
          dw_valid <= 1'b1;
          dw_bitmap <= bitmap;
          dw_values <= values;
          last_offer = cycle;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && dut.finish) begin
      finish_cycles.push_back(cycle);
      finish_nonzeros.push_back(all_nonzeros[finished]);
      finished++;
    end
    if (rst_n && dut.u_project.psum_slot && dut.u_project.work_valid && !dut.u_project.second_due
        && !dut.u_project.take) begin
      held_slots++;
    end
    if (rst_n && dut.u_store.bypass) begin
      bypassed++;
    end
    if (rst_n && dut.u_store.stage_loaded && dut.u_store.stored_words == '0 && dut.u_store.writeback_full
        && dut.u_store.writeback_word == '0) begin
      emptying_loads++;
    end
  end

  task automatic load_weights();
    for (int e = 0; e < 16; e++) begin
      for (int o = 0; o < 16; o++) begin
        weights[e][o] = 8'($urandom_range(0, 255));
      end
    end
    for (int address = 0; address < 32; address++) begin
      @(negedge clk);
      proj_wgt_write = 1'b1;
      proj_wgt_address = 5'(address);
      for (int lane = 0; lane < 8; lane++) begin
        proj_wgt_data[8 * lane +: 8] = weights[address / 2][8 * (address % 2) + lane];
      end
    end
    @(negedge clk);
    proj_wgt_write = 1'b0;
  endtask

  task automatic start_layer();
    @(posedge clk);
    request_layer_start = 1;
    @(posedge clk);
    @(posedge clk);
  endtask

  task automatic run_pixels(input int count);
    int target;
    target = accepted + count;
    while (accepted < target) begin
      @(posedge clk);
    end
  endtask

  task automatic finish_layer();
    int limit;
    source_on = 0;
    if (drain_mode == 0) begin
      drain_mode = 1;
    end
    limit = cycle + 20000;
    while ((expected.size() != 0 || dw_valid || cycle <= drain_at + 10) && cycle < limit) begin
      @(posedge clk);
    end
    if (expected.size() != 0) begin
      $error("%0d pixels never drained", expected.size());
      errors++;
    end
  endtask

  initial begin
    int intervals;
    int exact;

    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // layer 1: random sparse stream, random gaps, drains as soon as allowed
    load_weights();
    start_layer();
    source_on = 1;
    source_gap = 30;
    density_mixed = 1;
    drain_mode = 1;
    latency_min = 1;
    latency_max = 8;
    run_pixels(200);
    $display("random stream: %0d pixels, shortest drain gap %0d", accepted, drain_gap_min);

    // sparse drains under back-pressure
    source_gap = 0;
    drain_mode = 2;
    run_pixels(150);
    $display("sparse drains: %0d pixels, %0d front stall cycles", accepted, stalled_cycles);

    // lead: drains stop while the source keeps offering
    drain_mode = 0;
    begin
      int quiet;
      quiet = 0;
      while (quiet < 400) begin
        @(posedge clk);
        quiet = (dw_valid && !dw_ready) ? quiet + 1 : 0;
      end
    end
    $display("lead: %0d pixels held, %0d words in the store", accepted - drained, dut.u_store.stored_words);
    if (accepted - drained != CAPACITY) begin
      $error("%0d pixels held with drains stopped, expected %0d", accepted - drained, CAPACITY);
      errors++;
    end
    if (int'(dut.u_store.stored_words) != 6 * PSUM_SLOTS) begin
      $error("store holds %0d words with drains stopped", dut.u_store.stored_words);
      errors++;
    end
    drain_gap_min = 1000;
    drain_mode = 1;
    latency_min = 1;
    latency_max = 1;
    run_pixels(40);
    $display("after lead: shortest drain gap %0d", drain_gap_min);

    // layer start in mid-stream, some with a drain in flight
    latency_max = 8;
    source_gap = 20;
    for (int i = 0; i < 6; i++) begin
      repeat ($urandom_range(20, 400)) @(posedge clk);
      if (i % 2 == 1) begin
        while (!drain) begin
          @(posedge clk);
        end
      end
      start_layer();
      run_pixels($urandom_range(5, 30));
    end
    finish_layer();
    $display("layer starts: %0d pixels accepted, %0d drained", accepted, drained);

    // layer 2: new weights, projection rate with the queue always full
    load_weights();
    start_layer();
    source_on = 1;
    source_gap = 0;
    source_pace = 0;
    density_mixed = 0;
    exact_nonzeros = 8;
    drain_mode = 1;
    latency_min = 6;
    latency_max = 6;
    run_pixels(20);
    finish_cycles.delete();
    run_pixels(100);
    intervals = 0;
    exact = 0;
    for (int i = 1; i < finish_cycles.size(); i++) begin
      intervals++;
      exact += (finish_cycles[i] - finish_cycles[i - 1] == 32) ? 1 : 0;
    end
    $display("8 nonzeros a pixel: %0d of %0d pixels took 32 cycles", exact, intervals);
    if (exact != intervals) begin
      $error("projection wasted cycles on a full queue");
      errors++;
    end

    // half zeros, drawn for each channel
    exact_nonzeros = -1;
    density = 50;
    run_pixels(10);
    finish_cycles.delete();
    finish_nonzeros.delete();
    held_slots = 0;
    bypassed = 0;
    run_pixels(200);
    begin
      int span;
      int busy;
      span = finish_cycles[finish_cycles.size() - 1] - finish_cycles[0];
      busy = 0;
      for (int i = 1; i < finish_cycles.size(); i++) begin
        busy += 4 * ((finish_nonzeros[i] == 0) ? 1 : finish_nonzeros[i]);
      end
      $display("half zeros: %0d pixels finished in %0d cycles (%0.2f a pixel), %0d cycles of products, %0d held weight slots, %0d of them bypassed the store",
               finish_cycles.size(), span, real'(span) / real'(finish_cycles.size() - 1), busy, held_slots, bypassed);
    end

    // at the step rate of the front
    foreach (source_pace_list[k]) begin
      stalled_cycles = 0;
      source_pace = source_pace_list[k];
      run_pixels(300);
      $display("one pixel offered every %0d cycles: %0d front stall cycles over 300 pixels", source_pace, stalled_cycles);
    end

    // Each pixel finishes while the one before it is read from the otherwise empty store. In the cycle
    // after the last read only words_requested, at 6, keeps the assertion bypass_from_state from expecting a bypass.
    exact_nonzeros = 1;
    source_pace = 12;
    latency_min = 10;
    latency_max = 10;
    emptying_loads = 0;
    run_pixels(20);
    $display("one nonzero every %0d cycles, drains %0d cycles after the credit: %0d loads emptied the store with a pixel waiting",
             source_pace, latency_min, emptying_loads);
    if (emptying_loads == 0) begin
      $error("no staging load emptied the store while a finished pixel waited");
      errors++;
    end
    finish_layer();

    if (errors == 0) begin
      $display("PASS back_tb: %0d pixels, %0d drains", accepted, drained);
    end else begin
      $error("FAIL back_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #4000000;
    $error("time-out");
    $finish;
  end

endmodule
