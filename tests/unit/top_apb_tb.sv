`timescale 1ps / 1ps

module top_apb_tb;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        test_mode = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        core_rst_n;
  logic        apb_rst_n;
  logic        start_request;
  logic        start_acknowledge;
  logic [6:0]  apb_width;
  logic [11:0] apb_height;
  logic [15:0] apb_zero_point;
  logic [15:0] apb_relu6;
  logic        irq_level;
  logic        irq;
  logic        weights_quiet = 1'b1;
  logic        layer_done = 1'b0;
  logic        start_pending;
  logic        weights_idle;
  logic        layer_start;
  logic        layer_running;
  logic [6:0]  width;
  logic [11:0] height;
  logic [7:0]  expansion_clamp;
  logic [7:0]  depthwise_clamp;
  logic [8:0]  zero_offset;
  logic [18:0] total_pixels;

  int errors = 0;
  int starts = 0;
  int layer_cycles = 40;

  always #470 clk = ~clk;
  logic pclk_run = 1'b1;

  always #2500 pclk = pclk_run ? ~pclk : pclk;

  ire_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  ire_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .sync_rst_n  (apb_rst_n)
  );

  ire_apb_regs u_apb_regs (
    .pclk              (pclk),
    .apb_rst_n         (apb_rst_n),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .start_acknowledge (start_acknowledge),
    .start_request     (start_request),
    .width             (apb_width),
    .height            (apb_height),
    .zero_point        (apb_zero_point),
    .relu6             (apb_relu6),
    .irq_level         (irq_level)
  );

  ire_layer_ctrl u_layer_ctrl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .presetn           (presetn),
    .start_request     (start_request),
    .apb_width         (apb_width),
    .apb_height        (apb_height),
    .apb_zero_point    (apb_zero_point),
    .apb_relu6         (apb_relu6),
    .weights_quiet     (weights_quiet),
    .layer_done        (layer_done),
    .start_acknowledge (start_acknowledge),
    .start_pending     (start_pending),
    .weights_idle      (weights_idle),
    .layer_start       (layer_start),
    .layer_running     (layer_running),
    .width             (width),
    .height            (height),
    .expansion_clamp   (expansion_clamp),
    .depthwise_clamp   (depthwise_clamp),
    .zero_offset       (zero_offset),
    .total_pixels      (total_pixels)
  );

  ire_sync #(
    .STAGES (3)
  ) u_irq_sync (
    .clk      (clk),
    .rst_n    (presetn),
    .async_in (irq_level),
    .sync_out (irq)
  );

  // stand-in for the datapath: a layer ends a fixed time after it starts
  always @(posedge clk) begin
    if (layer_start) begin
      starts <= starts + 1;
      fork
        begin : run_layer
          repeat (layer_cycles) @(posedge clk);
          if (layer_running) begin
            layer_done <= 1'b1;
            @(posedge clk);
            layer_done <= 1'b0;
          end
        end
      join_none
    end
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $error("%0t: %s", $time, what);
    end
  endtask

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error);
    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (!apb_pready);
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input bit refused);
    logic [31:0] read_data;
    logic error;
    apb(1'b1, address, data, read_data, error);
    check(error === refused, $sformatf("write %03h = %08h: pslverr %b, expected %b", address, data, error, refused));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] value, input bit refused);
    logic [31:0] read_data;
    logic error;
    apb(1'b0, address, 32'd0, read_data, error);
    check(error === refused, $sformatf("read %03h: pslverr %b, expected %b", address, error, refused));
    check(read_data === value, $sformatf("read %03h: %08h, expected %08h", address, read_data, value));
  endtask

  task automatic wait_not_busy(input int limit);
    logic [31:0] status;
    logic error;
    for (int i = 0; i < limit; i++) begin
      apb(1'b0, 12'h00C, 32'd0, status, error);
      if (status[0] == 1'b0) begin
        return;
      end
    end
    check(1'b0, "BUSY never fell");
  endtask

  task automatic configure(input int w, input int h);
    write_expect(12'h020, w, 1'b0);
    write_expect(12'h024, h, 1'b0);
  endtask

  // no control output is unknown once both resets have been seen
  always @(posedge clk) begin
    if (core_rst_n === 1'b1) begin
      check(!$isunknown({start_acknowledge, layer_start, layer_running, weights_idle, irq}), "unknown core output");
    end
  end

  // irq follows DONE and ENABLE within 4 clk cycles
  logic irq_expected;
  int   irq_mismatch = 0;
  assign irq_expected = u_apb_regs.done & u_apb_regs.done_enable;

  always @(posedge clk) begin
    if (presetn && (irq !== irq_expected)) begin
      irq_mismatch <= irq_mismatch + 1;
      check(irq_mismatch < 4, "irq lags IRQ_STATUS and IRQ_ENABLE by more than 4 clk cycles");
    end else begin
      irq_mismatch <= 0;
    end
  end

  int pready_low_after_release;

  initial begin
    logic [31:0] read_data;
    logic        error;
    int          earlier;

    // both resets together
    repeat (40) @(posedge clk);
    rst_n <= 1'b1;
    @(negedge pclk);
    presetn <= 1'b1;
    pready_low_after_release = 0;
    repeat (2) begin
      @(posedge pclk);
      #1;
      if (!apb_pready) pready_low_after_release++;
    end
    check(pready_low_after_release == 1, "pready must be low in the 2 pclk cycles after presetn rises and high in the third");

    // register map
    read_expect(12'h000, 32'h4952_4501, 1'b0);
    read_expect(12'h004, 32'h0005_0848, 1'b0);
    read_expect(12'h008, 32'd0, 1'b0);
    read_expect(12'h00C, 32'd0, 1'b0);
    read_expect(12'h010, 32'd0, 1'b0);
    read_expect(12'h014, 32'd0, 1'b0);
    read_expect(12'h020, 32'd0, 1'b0);
    read_expect(12'h024, 32'd0, 1'b0);
    read_expect(12'h028, 32'd0, 1'b0);
    read_expect(12'h02C, 32'h0000_FFFF, 1'b0);
    read_expect(12'h018, 32'd0, 1'b1);
    read_expect(12'h030, 32'd0, 1'b1);
    read_expect(12'hFFC, 32'd0, 1'b1);
    write_expect(12'h01C, 32'hFFFF_FFFF, 1'b1);
    write_expect(12'h000, 32'h1234_5678, 1'b0);
    read_expect(12'h000, 32'h4952_4501, 1'b0);
    write_expect(12'h020, 32'hFFFF_FFFF, 1'b0);
    read_expect(12'h020, 32'h7F, 1'b0);
    write_expect(12'h028, 32'hFFFF_A55A, 1'b0);
    read_expect(12'h028, 32'hA55A, 1'b0);
    read_expect(12'h02B, 32'h0000_A55A, 1'b0);
    write_expect(12'h02C, 32'h0000_0606, 1'b0);

    // start refusals
    write_expect(12'h008, 32'd0, 1'b0);
    write_expect(12'h020, 32'd0, 1'b0);
    write_expect(12'h024, 32'd5, 1'b0);
    write_expect(12'h008, 32'd1, 1'b1);
    write_expect(12'h020, 32'd81, 1'b0);
    write_expect(12'h008, 32'd1, 1'b1);
    write_expect(12'h020, 32'd80, 1'b0);
    write_expect(12'h024, 32'd0, 1'b0);
    write_expect(12'h008, 32'd1, 1'b1);
    check(starts == 0, "a refused start reached the core");

    // a normal layer
    layer_cycles = 400;
    write_expect(12'h014, 32'd1, 1'b0);
    configure(4, 3);
    write_expect(12'h028, 32'h0000_1005, 1'b0);
    write_expect(12'h008, 32'd1, 1'b0);
    read_expect(12'h00C, 32'd1, 1'b0);
    write_expect(12'h020, 32'd7, 1'b1);
    write_expect(12'h024, 32'd7, 1'b1);
    write_expect(12'h028, 32'd7, 1'b1);
    write_expect(12'h02C, 32'd7, 1'b1);
    write_expect(12'h008, 32'd1, 1'b1);
    write_expect(12'h010, 32'd1, 1'b0);
    write_expect(12'h014, 32'd1, 1'b0);
    read_expect(12'h020, 32'd4, 1'b0);
    wait (layer_running);
    check(width == 7'd4 && height == 12'd3, "core sampled the wrong size");
    check($signed(zero_offset) == 16 - 5, "zero offset");
    check(expansion_clamp == 8'd6 && depthwise_clamp == 8'd6, "clamps");
    @(posedge clk);
    check(total_pixels == 12, "layer sizes");
    wait_not_busy(100);
    layer_cycles = 40;
    read_expect(12'h010, 32'd1, 1'b0);
    check(starts == 1, "one start");
    repeat (5) @(posedge clk);
    check(irq === 1'b1, "irq after DONE with enable");
    write_expect(12'h010, 32'd1, 1'b0);
    read_expect(12'h010, 32'd0, 1'b0);
    repeat (5) @(posedge clk);
    check(irq === 1'b0, "irq after clearing DONE");

    // height 1 and the largest layer
    configure(80, 1);
    write_expect(12'h008, 32'd1, 1'b0);
    wait (layer_running);
    @(posedge clk);
    check(total_pixels == 80, "sizes at height 1");
    wait_not_busy(40);
    configure(80, 4095);
    write_expect(12'h008, 32'd1, 1'b0);
    wait (layer_running);
    @(posedge clk);
    check(total_pixels == 327600, "sizes at the largest layer");
    wait_not_busy(40);
    write_expect(12'h010, 32'd1, 1'b0);

    // a start waits while a weight packet is open
    weights_quiet <= 1'b0;
    earlier = starts;
    write_expect(12'h008, 32'd1, 1'b0);
    repeat (60) @(posedge clk);
    check(starts == earlier && !start_acknowledge, "start acknowledged while a packet was open");
    weights_quiet <= 1'b1;
    wait_not_busy(40);
    check(starts == earlier + 1, "start after the packet closed");
    write_expect(12'h010, 32'd1, 1'b0);

    // core reset right after the core acknowledged
    layer_cycles = 400;
    earlier = starts;
    write_expect(12'h008, 32'd1, 1'b0);
    @(posedge start_acknowledge);
    @(posedge clk);
    rst_n <= 1'b0;
    // CORE_RESET rises at the second or third pclk edge, and the acknowledge takes a stage more
    repeat (3) @(posedge pclk);
    read_expect(12'h00C, 32'd2, 1'b0);
    write_expect(12'h008, 32'd1, 1'b1);
    repeat (32) @(posedge clk);
    rst_n <= 1'b1;
    repeat (20) @(posedge clk);
    read_expect(12'h00C, 32'd0, 1'b0);
    read_expect(12'h010, 32'd0, 1'b0);
    repeat (600) @(posedge clk);
    check(starts == earlier + 1, "a start came back after the core reset");
    read_expect(12'h010, 32'd0, 1'b0);
    layer_cycles = 40;

    // core reset while a request waits for a packet, released with the
    // request still high
    earlier = starts;
    weights_quiet <= 1'b0;
    write_expect(12'h008, 32'd1, 1'b0);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (32) @(posedge clk);
    rst_n <= 1'b1;
    weights_quiet <= 1'b1;
    repeat (100) @(posedge clk);
    check(starts == earlier, "a request raised before the core reset started a layer");
    read_expect(12'h00C, 32'd0, 1'b0);

    // a request still high when the core reset ends, with pclk held so the
    // APB side cannot drop it: the core must wait to see it low
    earlier = starts;
    weights_quiet <= 1'b0;
    write_expect(12'h008, 32'd1, 1'b0);
    @(negedge pclk);
    pclk_run <= 1'b0;
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (32) @(posedge clk);
    rst_n <= 1'b1;
    repeat (10) @(posedge clk);
    weights_quiet <= 1'b1;
    repeat (50) @(posedge clk);
    check(starts == earlier, "a request held through the core reset started a layer");
    // pclk stood still through the whole core reset, which the clock rules do not
    // allow, so the APB side never saw CORE_RESET and keeps the request pending
    pclk_run <= 1'b1;
    repeat (20) @(posedge pclk);
    read_expect(12'h00C, 32'd1, 1'b0);
    check(starts == earlier, "a request held through the core reset started a layer later");

    // start in the first transfer after the core reset ends
    earlier = starts;
    rst_n <= 1'b0;
    repeat (32) @(posedge clk);
    @(posedge pclk);
    rst_n <= 1'b1;
    do apb(1'b0, 12'h00C, 32'd0, read_data, error); while (read_data[1]);
    write_expect(12'h008, 32'd1, 1'b0);
    wait_not_busy(40);
    check(starts == earlier + 1, "start right after a core reset");
    read_expect(12'h010, 32'd1, 1'b0);

    // APB reset right after the request rose
    earlier = starts;
    write_expect(12'h008, 32'd1, 1'b0);
    presetn <= 1'b0;
    repeat (4) @(posedge pclk);
    presetn <= 1'b1;
    read_expect(12'h00C, 32'd0, 1'b0);
    read_expect(12'h010, 32'd0, 1'b0);
    read_expect(12'h020, 32'd0, 1'b0);
    repeat (100) @(posedge clk);
    check(starts == earlier, "a start survived an APB reset before its acknowledge");

    // APB reset in every phase of the wait
    for (int delay = 0; delay < 12; delay++) begin
      configure(4, 3);
      earlier = starts;
      write_expect(12'h008, 32'd1, 1'b0);
      repeat (delay) @(posedge clk);
      presetn <= 1'b0;
      repeat (4) @(posedge pclk);
      presetn <= 1'b1;
      read_expect(12'h010, 32'd0, 1'b0);
      wait_not_busy(40);
      read_expect(12'h010, 32'd0, 1'b0);
      check(starts <= earlier + 1, "more than one start");
      if (starts == earlier + 1) begin
        check(u_layer_ctrl.start_acknowledge == 1'b0, "acknowledge left high");
      end
    end

    // APB reset while a layer runs: BUSY holds, DONE stays clear
    layer_cycles = 300;
    configure(4, 3);
    earlier = starts;
    write_expect(12'h008, 32'd1, 1'b0);
    @(posedge start_acknowledge);
    @(posedge pclk);
    presetn <= 1'b0;
    repeat (4) @(posedge pclk);
    presetn <= 1'b1;
    read_expect(12'h00C, 32'd1, 1'b0);
    write_expect(12'h020, 32'd4, 1'b1);
    write_expect(12'h008, 32'd1, 1'b1);
    write_expect(12'h020, 32'd5, 1'b1);
    wait_not_busy(200);
    read_expect(12'h010, 32'd0, 1'b0);
    check(starts == earlier + 1, "layer lost by an APB reset after its acknowledge");
    layer_cycles = 40;

    // start in the first transfer after an APB reset
    presetn <= 1'b0;
    repeat (4) @(posedge pclk);
    presetn <= 1'b1;
    fork
      configure(4, 3);
    join
    earlier = starts;
    write_expect(12'h008, 32'd1, 1'b0);
    wait_not_busy(40);
    check(starts == earlier + 1, "start right after an APB reset");
    read_expect(12'h010, 32'd1, 1'b0);

    // a write taken in the first cycle in which pready is high
    presetn <= 1'b0;
    repeat (4) @(posedge pclk);
    #1;
    presetn <= 1'b1;
    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_pwrite  <= 1'b1;
    apb_paddr   <= 12'h020;
    apb_pwdata  <= 32'd9;
    @(posedge pclk);
    apb_penable <= 1'b1;
    @(posedge pclk);
    check(apb_pready === 1'b1 && apb_pslverr === 1'b0, "first transfer after an APB reset");
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
    read_expect(12'h020, 32'd9, 1'b0);

    if (errors == 0) begin
      $display("top_apb_tb: PASS, %0d layers started", starts);
    end else begin
      $display("top_apb_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
