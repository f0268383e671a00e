`timescale 1ps / 1ps

module top_layer_end_tb;

  localparam int CLK_PERIOD = 941;
  localparam int PCLK_PERIOD = 5000;
  localparam int END_LIMIT = 5 * PCLK_PERIOD;
  localparam int IRQ_LATENCY = 4 * CLK_PERIOD;
  localparam int LAYERS = 12;
  localparam int RESIDUAL_ZERO = 3;
  localparam int LAYER_CYCLE_LIMIT = 20000;
  localparam int DONE_POLL_LIMIT = 200;

  // Layers in the order they run. The first shape comes back five times with
  // its input stream held back by 1 to 5 clk cycles after tready rises. That
  // moves the layer's end against the pclk edges by whole clk cycles, so the
  // six runs sample the pclk phase at steps of about one clk period.
  localparam int LAYER_WIDTH [LAYERS] = '{80, 64, 80, 1, 3, 80, 80, 80, 80, 80, 80, 3};
  localparam int LAYER_HEIGHT [LAYERS] = '{1, 1, 2, 1, 3, 1, 1, 1, 1, 1, 1, 3};
  localparam bit LAYER_DENSE [LAYERS] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1};
  localparam int LAYER_INPUT_DELAY [LAYERS] = '{0, 0, 0, 0, 0, 1, 2, 3, 4, 5, 0, 0};

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;

  logic [127:0] s_axis_in_tdata = '0;
  logic         s_axis_in_tvalid = 1'b0;
  logic         s_axis_in_tready;
  logic [127:0] s_axis_res_tdata = '0;
  logic         s_axis_res_tvalid = 1'b0;
  logic         s_axis_res_tready;
  logic [63:0]  s_axis_wgt_tdata = '0;
  logic         s_axis_wgt_tvalid = 1'b0;
  logic         s_axis_wgt_tready;
  logic         s_axis_wgt_tlast = 1'b0;
  logic [127:0] m_axis_out_tdata;
  logic         m_axis_out_tvalid;
  logic         m_axis_out_tlast;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic [16:0]  scan_out;

  int errors = 0;

  // clocks, asynchronous to each other
  initial forever begin
    #470 clk = 1'b1;
    #471 clk = 1'b0;
  end

  initial begin
    #1234;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  ire_top dut (
    .s_axis_in_tdata   (s_axis_in_tdata),
    .s_axis_in_tvalid  (s_axis_in_tvalid),
    .s_axis_in_tready  (s_axis_in_tready),
    .s_axis_in_tlast   (1'b0),
    .s_axis_res_tdata  (s_axis_res_tdata),
    .s_axis_res_tvalid (s_axis_res_tvalid),
    .s_axis_res_tready (s_axis_res_tready),
    .s_axis_res_tlast  (1'b0),
    .s_axis_wgt_tdata  (s_axis_wgt_tdata),
    .s_axis_wgt_tvalid (s_axis_wgt_tvalid),
    .s_axis_wgt_tready (s_axis_wgt_tready),
    .s_axis_wgt_tlast  (s_axis_wgt_tlast),
    .m_axis_out_tdata  (m_axis_out_tdata),
    .m_axis_out_tvalid (m_axis_out_tvalid),
    .m_axis_out_tready (1'b1),
    .m_axis_out_tlast  (m_axis_out_tlast),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .irq               (irq),
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (17'd0),
    .scan_out          (scan_out)
  );

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $error("FAIL at %0t ps: %s", $time, what);
    end
  endtask

  // pixel data of each layer
  function automatic logic [127:0] input_pixel(int layer, int pixel);
    logic [127:0] data;
    for (int c = 0; c < 16; c++) data[8*c +: 8] = 8'(pixel * 13 + c * 7 + layer * 3);
    return data;
  endfunction

  function automatic logic [127:0] residual_pixel(int layer, int pixel);
    logic [127:0] data;
    for (int o = 0; o < 16; o++) data[8*o +: 8] = 8'(pixel * 37 + o * 11 + layer * 5);
    return data;
  endfunction

  function automatic int output_zero(int layer);
    return 10 + layer;
  endfunction

  // With every expansion weight and tap at 0, E and D are constants set by
  // the biases. The sparse set gives D = 0 everywhere, so P = 0 and
  // Y = Bo = o - 8. The dense set gives E = 40 and D = 20 in all 128 channels,
  // and with every projection weight at 1, P = 2560 and Y = o + 2.
  function automatic logic [127:0] expected_pixel(int layer, int pixel);
    logic [127:0] data;
    logic [127:0] residual;
    int value;
    residual = residual_pixel(layer, pixel);
    for (int o = 0; o < 16; o++) begin
      value = (LAYER_DENSE[layer] ? o + 2 : o - 8) + output_zero(layer) + int'(residual[8*o +: 8]) - RESIDUAL_ZERO;
      data[8*o +: 8] = 8'((value < 0) ? 0 : (value > 255) ? 255 : value);
    end
    return data;
  endfunction

  // streams
  int  layer = 0;
  int  pixels = 0;
  bit  streams_on = 1'b0;
  int  in_count = 0;
  int  res_count = 0;
  int  out_count = 0;
  int  input_wait = 0;
  time first_output_time;
  time last_beat_time;
  event last_beat;
  logic [64:0] weight_queue [$];

  always @(negedge clk) begin
    s_axis_in_tvalid  <= streams_on && (input_wait == LAYER_INPUT_DELAY[layer]) && (in_count < pixels);
    s_axis_in_tdata   <= input_pixel(layer, in_count);
    s_axis_res_tvalid <= streams_on && (res_count < pixels);
    s_axis_res_tdata  <= residual_pixel(layer, res_count);
    s_axis_wgt_tvalid <= weight_queue.size() != 0;
    if (weight_queue.size() != 0) {s_axis_wgt_tlast, s_axis_wgt_tdata} <= weight_queue[0];
  end

  // the residual stream never waits for the input stream
  always @(posedge clk) begin
    if (s_axis_in_tvalid && (res_count < pixels)) begin
      check(s_axis_res_tvalid === 1'b1, $sformatf("layer %0d: residual pixel %0d not offered beside input pixel %0d", layer, res_count, in_count));
    end
  end

  always @(posedge clk) begin
    int row;
    int column;
    int needed;

    if (m_axis_out_tvalid === 1'b1) begin
      row = out_count / LAYER_WIDTH[layer];
      column = out_count % LAYER_WIDTH[layer];
      needed = ((row + 1 < LAYER_HEIGHT[layer]) ? row + 1 : row) * LAYER_WIDTH[layer]
             + ((column + 1 < LAYER_WIDTH[layer]) ? column + 1 : column);
      check(out_count < pixels, $sformatf("layer %0d: output beat %0d beyond W x H = %0d", layer, out_count, pixels));
      check(m_axis_out_tdata === expected_pixel(layer, out_count),
            $sformatf("layer %0d: output pixel %0d is %032h, expected %032h", layer, out_count,
                      m_axis_out_tdata, expected_pixel(layer, out_count)));
      check(m_axis_out_tlast === (column == LAYER_WIDTH[layer] - 1),
            $sformatf("layer %0d: tlast %b on output pixel %0d", layer, m_axis_out_tlast, out_count));
      check(in_count > needed, $sformatf("layer %0d: output pixel %0d sent with %0d input pixels taken", layer, out_count, in_count));
      check(res_count > out_count, $sformatf("layer %0d: output pixel %0d sent with %0d residual pixels taken", layer, out_count, res_count));
      if (out_count == 0) first_output_time = $time;
      out_count++;
      if (out_count == pixels) begin
        last_beat_time = $time;
        ->last_beat;
      end
    end
    if (s_axis_in_tvalid && s_axis_in_tready) in_count++;
    if (s_axis_res_tvalid && s_axis_res_tready) res_count++;
    if (!streams_on) input_wait = 0;
    else if ((s_axis_res_tready || input_wait != 0) && input_wait < LAYER_INPUT_DELAY[layer]) input_wait++;
    if (s_axis_wgt_tvalid && s_axis_wgt_tready) void'(weight_queue.pop_front());
  end

  // DONE is set at a pclk edge and irq follows within 4 clk cycles, less than
  // a pclk period, so the edge that set it is the last one before irq rose
  time pclk_edge = 0;
  time pclk_edge_before = 0;
  time irq_time = 0;
  time irq_done_edge = 0;

  always @(posedge pclk) begin
    pclk_edge_before = pclk_edge;
    pclk_edge = $time;
  end

  always @(posedge irq) begin
    irq_time = $time;
    irq_done_edge = (pclk_edge == $time) ? pclk_edge_before : pclk_edge;
  end

  // apb, back to back when called again at once
  time apb_free = 0;

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error,
                     output time setup_edge, output time end_edge);
    if ($time != apb_free) begin
      @(posedge pclk);
      #1000;
    end
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge pclk);
    setup_edge = $time;
    #1000;
    apb_penable = 1'b1;
    do begin
      @(negedge pclk);
      read_data = apb_prdata;
      error = apb_pslverr;
    end while (apb_pready !== 1'b1);
    @(posedge pclk);
    end_edge = $time;
    #1000;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_free    = $time;
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    time setup_edge;
    time end_edge;
    apb(1'b1, address, data, read_data, error, setup_edge, end_edge);
    check(error === 1'b0, $sformatf("write %03h = %08h refused", address, data));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] read_data;
    logic error;
    time setup_edge;
    time end_edge;
    apb(1'b0, address, 32'd0, read_data, error, setup_edge, end_edge);
    check(error === 1'b0 && read_data === value, $sformatf("%s: read %03h = %08h, pslverr %b, expected %08h",
                                                          what, address, read_data, error, value));
  endtask

  // weights
  function automatic logic [63:0] requant_word(int bias, int multiplier, int shift);
    return {18'd0, 6'(shift), 16'(multiplier), 24'(bias)};
  endfunction

  task automatic weight_packet(input int memory, input logic [63:0] words [$]);
    weight_queue.push_back({1'b0, 41'd0, 7'd0, 8'hFF, 5'd0, 3'(memory)});
    foreach (words[i]) weight_queue.push_back({1'(i == words.size() - 1), words[i]});
  endtask

  task automatic load_weights(input bit dense);
    logic [63:0] zeros [$];
    logic [63:0] projection [$];
    logic [63:0] biases [$];
    logic [63:0] table_words [$];
    int waited;

    for (int a = 0; a < 32; a++) begin
      zeros.push_back(64'd0);
      projection.push_back(dense ? 64'h0101_0101_0101_0101 : 64'd0);
      if (a < 16) biases.push_back(dense ? requant_word(50, 1, 0) : requant_word(-7, 1, 0));
      else biases.push_back(dense ? requant_word(20, 1, 0) : requant_word(-100, 1, 0));
    end
    for (int o = 0; o < 16; o++) begin
      table_words.push_back(dense ? requant_word(256 * (o - 8), 1, 8) : requant_word(o - 8, 1, 0));
    end

    weight_packet(0, zeros);
    weight_packet(1, projection);
    weight_packet(2, zeros);
    weight_packet(3, biases);
    weight_packet(4, table_words);

    waited = 0;
    while (weight_queue.size() != 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    check(weight_queue.size() == 0, $sformatf("%0d weight beats not taken", weight_queue.size()));
    repeat (4) @(posedge clk);
  endtask

  // one layer, from START to the report of its end
  real done_after [LAYERS];
  real done_after_cycles [LAYERS];
  real apb_seen_after [LAYERS];
  int  layer_cycles [LAYERS];

  task automatic run_layer(input int index);
    logic [31:0] read_data;
    logic        error;
    time         setup_edge;
    time         end_edge;
    time         read_setup [$];
    time         read_end [$];
    logic        read_done [$];
    time         first_one_end;
    time         done_edge;
    bit          finished;
    int          waited;

    write_ok(12'h020, LAYER_WIDTH[index]);
    write_ok(12'h024, LAYER_HEIGHT[index]);
    write_ok(12'h028, {16'd0, 8'(output_zero(index)), 8'(RESIDUAL_ZERO)});
    write_ok(12'h02C, LAYER_DENSE[index] ? 32'h0000_1E28 : 32'h0000_0606);
    read_expect(12'h010, 32'd0, "IRQ_STATUS before START");
    check(irq === 1'b0, "irq high before START");

    @(posedge clk);
    layer      = index;
    pixels     = LAYER_WIDTH[index] * LAYER_HEIGHT[index];
    in_count   = 0;
    res_count  = 0;
    out_count  = 0;
    irq_time   = 0;
    streams_on = 1'b1;

    write_ok(12'h008, 32'd1);
    read_expect(12'h00C, 32'd1, "STATUS after START");

    // wait for the last output beat
    finished = 1'b0;
    fork
      begin
        @(last_beat);
        finished = 1'b1;
      end
      begin
        repeat (LAYER_CYCLE_LIMIT) @(posedge clk);
      end
    join_any
    disable fork;
    if (!finished) begin
      check(1'b0, $sformatf("layer %0d (%0d x %0d): %0d of %0d output beats in %0d clk cycles, %0d input and %0d residual pixels taken",
                            index, LAYER_WIDTH[index], LAYER_HEIGHT[index], out_count, pixels, LAYER_CYCLE_LIMIT, in_count, res_count));
      $display("top_layer_end_tb: FAIL, %0d errors", errors);
      $finish;
    end
    check(irq_time == 0, $sformatf("layer %0d: irq rose at %0t ps, before the last output beat", index, irq_time));
    layer_cycles[index] = (last_beat_time - first_output_time) / CLK_PERIOD;

    // poll DONE from the last beat on
    do begin
      apb(1'b0, 12'h010, 32'd0, read_data, error, setup_edge, end_edge);
      check(error === 1'b0 && !$isunknown(read_data), "IRQ_STATUS read");
      read_setup.push_back(setup_edge);
      read_end.push_back(end_edge);
      read_done.push_back(read_data[0]);
    end while (read_data[0] !== 1'b1 && read_done.size() < DONE_POLL_LIMIT);
    first_one_end = end_edge;
    check(read_data[0] === 1'b1, $sformatf("layer %0d: IRQ_STATUS.DONE still 0 after %0d reads", index, DONE_POLL_LIMIT));
    read_expect(12'h00C, 32'd0, "STATUS after DONE");

    waited = 0;
    while (irq_time == 0 && waited < 20) begin
      @(posedge clk);
      waited++;
    end
    check(irq_time != 0, $sformatf("layer %0d: irq did not rise after DONE", index));

    // when DONE was set, from irq, and whether every read agrees with it
    done_edge = irq_done_edge;
    foreach (read_done[i]) begin
      check(!(read_done[i] === 1'b1 && read_end[i] <= done_edge),
            $sformatf("layer %0d: DONE read 1 in a transfer that ended at %0t ps, before irq shows it set at %0t ps", index, read_end[i], done_edge));
      check(!(read_done[i] === 1'b0 && read_setup[i] > done_edge),
            $sformatf("layer %0d: DONE read 0 in a transfer from %0t ps, after irq shows it set at %0t ps", index, read_setup[i], done_edge));
    end
    check(irq_time > done_edge && irq_time - done_edge <= IRQ_LATENCY,
          $sformatf("layer %0d: irq at %0t ps, %0d ps after the pclk edge taken as DONE's", index, irq_time, longint'(irq_time) - longint'(done_edge)));
    done_after[index] = real'(done_edge - last_beat_time) / PCLK_PERIOD;
    done_after_cycles[index] = real'(done_edge - last_beat_time) / CLK_PERIOD;
    apb_seen_after[index] = real'(first_one_end - last_beat_time) / PCLK_PERIOD;
    $display("top_layer_end_tb: layer %0d, %0d x %0d %s: last output beat at %0t ps, DONE set at %0t ps, %.2f pclk (%.1f clk) cycles later, read over APB %.2f pclk cycles later, irq at %0t ps",
             index, LAYER_WIDTH[index], LAYER_HEIGHT[index], LAYER_DENSE[index] ? "dense" : "sparse",
             last_beat_time, done_edge, done_after[index], done_after_cycles[index], apb_seen_after[index], irq_time);
    check(done_edge > last_beat_time && done_edge - last_beat_time <= END_LIMIT,
          $sformatf("layer %0d (%0d x %0d): DONE set %.2f pclk cycles after the last output beat, limit %0d",
                    index, LAYER_WIDTH[index], LAYER_HEIGHT[index], done_after[index], END_LIMIT / PCLK_PERIOD));

    check(in_count == pixels && res_count == pixels && out_count == pixels,
          $sformatf("layer %0d: %0d input, %0d residual and %0d output beats, expected %0d each", index, in_count, res_count, out_count, pixels));

    // clear DONE before the next layer
    write_ok(12'h010, 32'd1);
    read_expect(12'h010, 32'd0, "IRQ_STATUS after clearing");
    repeat (5) @(posedge clk);
    check(irq === 1'b0, $sformatf("layer %0d: irq still high after DONE was cleared", index));
    streams_on = 1'b0;
  endtask

  initial begin
    #(100_000_000);
    $error("FAIL: watchdog at %0t ps", $time);
    $finish;
  end

  initial begin
    // both resets, then the engine idle
    repeat (40) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge pclk);
    #1000;
    presetn = 1'b1;
    repeat (20) @(posedge clk);
    read_expect(12'h000, 32'h4952_4501, "ID");
    read_expect(12'h00C, 32'd0, "STATUS after reset");
    write_ok(12'h014, 32'd1);

    for (int index = 0; index < LAYERS; index++) begin
      if (index == 0 || LAYER_DENSE[index] != LAYER_DENSE[index - 1]) load_weights(LAYER_DENSE[index]);
      run_layer(index);
    end

    // a repeated layer must give its outputs at the same pace
    for (int index = 5; index < 10; index++) begin
      check(layer_cycles[index] == layer_cycles[0],
            $sformatf("80 x 1 took %0d clk cycles from first to last output as layer 0 and %0d as layer %0d", layer_cycles[0], layer_cycles[index], index));
    end

    repeat (200) @(posedge clk);
    check(out_count == pixels, "output beats after the last layer's end");
    for (int index = 0; index < LAYERS; index++) begin
      $display("top_layer_end_tb: layer %2d, %2d x %0d %s, input held %0d, %4d clk cycles from first to last output, DONE after %5.2f pclk cycles",
               index, LAYER_WIDTH[index], LAYER_HEIGHT[index], LAYER_DENSE[index] ? "dense " : "sparse", LAYER_INPUT_DELAY[index],
               layer_cycles[index], done_after[index]);
    end
    if (errors == 0) $display("top_layer_end_tb: PASS");
    else $display("top_layer_end_tb: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
