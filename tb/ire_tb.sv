`timescale 1ns/1ps

module ire_tb;
  import ire_tb_pkg::*;

  localparam bit [11:0] ID = 12'h000;
  localparam bit [11:0] HWCFG = 12'h004;
  localparam bit [11:0] CTRL = 12'h008;
  localparam bit [11:0] STATUS = 12'h00C;
  localparam bit [11:0] IRQ_STATUS = 12'h010;
  localparam bit [11:0] IRQ_ENABLE = 12'h014;
  localparam bit [11:0] WIDTH = 12'h020;
  localparam bit [11:0] HEIGHT = 12'h024;
  localparam bit [11:0] ZERO_POINT = 12'h028;
  localparam bit [11:0] RELU6 = 12'h02C;
  localparam real PCLK_PERIOD = 5.0;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  real clk_period = 0.941;
  real clk_high = 0.471;
  real pclk_phase = 1.0;
  real pclk_period = 5.0;
  bit clocks_ready = 1'b0;

  // design ports
  logic [127:0] s_axis_in_tdata = '0;
  logic s_axis_in_tvalid = 1'b0;
  logic s_axis_in_tready;
  logic s_axis_in_tlast = 1'b0;
  logic [127:0] s_axis_res_tdata = '0;
  logic s_axis_res_tvalid = 1'b0;
  logic s_axis_res_tready;
  logic s_axis_res_tlast = 1'b0;
  logic [63:0] s_axis_wgt_tdata = '0;
  logic s_axis_wgt_tvalid = 1'b0;
  logic s_axis_wgt_tready;
  logic s_axis_wgt_tlast = 1'b0;
  logic [127:0] m_axis_out_tdata;
  logic m_axis_out_tvalid;
  logic m_axis_out_tready = 1'b0;
  logic m_axis_out_tlast;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  ire_top dut (
    .clk (clk),
    .rst_n (rst_n),
    .pclk (pclk),
    .presetn (presetn),
    .s_axis_in_tdata (s_axis_in_tdata),
    .s_axis_in_tvalid (s_axis_in_tvalid),
    .s_axis_in_tready (s_axis_in_tready),
    .s_axis_in_tlast (s_axis_in_tlast),
    .s_axis_res_tdata (s_axis_res_tdata),
    .s_axis_res_tvalid (s_axis_res_tvalid),
    .s_axis_res_tready (s_axis_res_tready),
    .s_axis_res_tlast (s_axis_res_tlast),
    .s_axis_wgt_tdata (s_axis_wgt_tdata),
    .s_axis_wgt_tvalid (s_axis_wgt_tvalid),
    .s_axis_wgt_tready (s_axis_wgt_tready),
    .s_axis_wgt_tlast (s_axis_wgt_tlast),
    .m_axis_out_tdata (m_axis_out_tdata),
    .m_axis_out_tvalid (m_axis_out_tvalid),
    .m_axis_out_tready (m_axis_out_tready),
    .m_axis_out_tlast (m_axis_out_tlast),
    .apb_paddr (apb_paddr),
    .apb_psel (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq (irq),
    .scan_en (scan_en),
    .test_mode (test_mode),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  ire_random rng;
  ire_random rng_in;
  ire_random rng_res;
  ire_random rng_out;
  ire_random rng_wgt;
  ire_model model;
  ire_model plan;
  ire_gen gen;
  int seed = 1;
  string test_name = "workload";

  // edge counts, each as of the previous edge of its own clock
  longint cycle = 0;
  int rise_edges = 0;
  int prst_edges = 0;
  bit armed = 1'b0;
  realtime core_change_time = 0.0;
  realtime apb_rise_time = 0.0;
  realtime apb_fall_time = 0.0;
  realtime apb_done_time = 0.0;

  // stream sources and sink
  bit [127:0] in_queue[$];
  bit [127:0] res_queue[$];
  bit [64:0] wgt_queue[$];
  int in_gap = 0;
  int res_gap = 0;
  int res_stall_pct = 0;
  int res_stall_max = 20;
  int res_stall = 0;
  int wgt_gap = 0;
  int out_ready_pct = 100;
  int out_stall_pct = 0;
  int out_stall_max = 10;
  int out_stall = 0;
  int out_cap = -1;
  bit gate_on_start = 1'b0;
  bit in_valid = 1'b0;
  bit [127:0] in_data;
  bit in_last;
  bit res_valid = 1'b0;
  bit [127:0] res_data;
  bit res_last;
  bit wgt_valid = 1'b0;
  bit [63:0] wgt_data;
  bit wgt_last;
  bit out_ready = 1'b0;

  // layer tracking
  ire_layer layer;
  bit layer_active = 1'b0;
  bit layer_abandoned = 1'b0;
  bit layer_started = 1'b0;
  bit layer_done = 1'b0;
  int in_count = 0;
  int res_count = 0;
  int out_count = 0;
  longint first_out_cycle = 0;
  longint last_out_cycle = 0;
  realtime last_out_time = 0.0;
  longint start_cycle = 0;
  longint started_cycle = 0;
  longint progress_cycle = 0;
  bit hold_valid = 1'b0;
  bit [127:0] hold_data;
  bit hold_last;
  int wgt_beats = 0;
  int wgt_first_edge = 0;

  // clk edge after rst_n rose of each transfer, plus 100000 for residual and 200000 for output beats
  bit log_edges = 1'b0;
  int edge_log[$];

  // irq against the register model: 0, 1, or 2 for either
  int irq_expect = 2;
  longint irq_deadline = 0;
  bit irq_enabled = 1'b0;
  bit irq_done = 1'b0;

  function automatic void fail(string message);
    $display("ERROR at %0.3f ns, clk cycle %0d: %s", $realtime, cycle, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endfunction

  function automatic string hex(bit [127:0] value);
    return $sformatf("%032x", value);
  endfunction

  initial begin : clocks
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.941;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    rng = new(seed);
    rng_in = new(seed + 1000);
    rng_res = new(seed + 2000);
    rng_out = new(seed + 3000);
    rng_wgt = new(seed + 4000);
    model = new();
    plan = new();
    gen = new(rng);
    clk_high = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    pclk_phase = real'(rng.range(100, 4900)) / 1000.0;
    clocks_ready = 1'b1;
    fork
      forever begin
        #(clk_period - clk_high) clk = 1'b1;
        #(clk_high) clk = 1'b0;
      end
      begin
        #(pclk_phase);
        forever begin
          real period;
          period = pclk_period;
          pclk = 1'b1;
          #(period / 2.0);
          pclk = 1'b0;
          #(period / 2.0);
        end
      end
    join
  end

  // core side: checks, monitors, sources and sink
  always @(posedge clk) begin : core_side
    int edge_number;
    bit [31:0] draw;
    bit [64:0] beat;
    edge_number = rst_n ? rise_edges + 1 : 0;
    rise_edges <= edge_number;
    cycle <= cycle + 1;

    if (armed) begin
      // quiet ports in and after reset; test mode skips the reset synchronizers
      if (edge_number <= (test_mode ? 0 : 8) && (s_axis_in_tready || s_axis_res_tready || s_axis_wgt_tready || m_axis_out_tvalid))
        fail($sformatf("a tready or tvalid output is high at clk edge %0d after rst_n rose (0: rst_n low)", edge_number));
      if (s_axis_wgt_tready && (s_axis_in_tready || s_axis_res_tready || m_axis_out_tvalid))
        fail("s_axis_wgt_tready is high together with a layer's stream handshake");

      // a running layer shows only while one may run
      if (s_axis_in_tready || s_axis_res_tready || m_axis_out_tvalid) begin
        if (!layer_active || layer_abandoned)
          fail("s_axis_in_tready, s_axis_res_tready or m_axis_out_tvalid is high with no layer started");
        else if (layer_done && cycle > last_out_cycle + 2)
          fail("the layer's streams are still active after its last output beat");
        if (!layer_started) begin
          layer_started = 1'b1;
          started_cycle = cycle;
        end
      end
      if (m_axis_out_tvalid && layer_done)
        fail("m_axis_out_tvalid is high after the layer's last output beat");

      // irq
      if (edge_number > 16 && irq_expect != 2 && cycle >= irq_deadline && irq !== irq_expect[0])
        fail($sformatf("irq is %b, expected %0d from IRQ_STATUS and IRQ_ENABLE", irq, irq_expect));
    end

    if (edge_number > 0) begin
      // weight beats
      if (s_axis_wgt_tvalid && s_axis_wgt_tready) begin
        if (layer_active && layer_started && !layer_abandoned && !layer_done)
          fail("a weight beat is taken while a layer runs");
        model.take_beat(s_axis_wgt_tdata, s_axis_wgt_tlast);
        if (wgt_first_edge < 0) wgt_first_edge = edge_number;
        wgt_beats++;
      end

      // input and residual beats
      if (s_axis_in_tvalid && s_axis_in_tready) begin
        if (!layer_active || layer_abandoned || in_count >= layer.pixels())
          fail("an input pixel is taken beyond the layer's W x H");
        else if (s_axis_in_tdata != layer.pixel[in_count])
          fail("bench: input source out of step");
        in_count++;
        progress_cycle = cycle;
        if (log_edges) edge_log.push_back(edge_number);
      end
      if (s_axis_res_tvalid && s_axis_res_tready) begin
        if (!layer_active || layer_abandoned || res_count >= layer.pixels())
          fail("a residual pixel is taken beyond the layer's W x H");
        else if (s_axis_res_tdata != layer.residual[res_count])
          fail("bench: residual source out of step");
        res_count++;
        progress_cycle = cycle;
        if (log_edges) edge_log.push_back(100000 + edge_number);
      end

      // output beats against the model
      if (m_axis_out_tvalid && m_axis_out_tready) begin
        if (!layer_active || layer_abandoned || out_count >= layer.pixels()) begin
          fail("an output beat is sent with no pixel of a layer left to send");
        end else begin
          if (!layer.computed) model.compute(layer);
          if (m_axis_out_tdata !== layer.expected[out_count] || m_axis_out_tlast !== (out_count % layer.width == layer.width - 1))
            fail($sformatf("output pixel %0d (row %0d, column %0d) of a %0dx%0d layer: seen tdata %s tlast %b, expected tdata %s tlast %b",
                           out_count, out_count / layer.width, out_count % layer.width, layer.width, layer.height,
                           hex(m_axis_out_tdata), m_axis_out_tlast,
                           hex(layer.expected[out_count]), out_count % layer.width == layer.width - 1));
          if (out_count == 0) first_out_cycle = cycle;
          last_out_cycle = cycle;
          last_out_time = $realtime;
          out_count++;
          progress_cycle = cycle;
          if (log_edges) edge_log.push_back(200000 + edge_number);
          if (out_count == layer.pixels()) begin
            layer_done = 1'b1;
            if (irq_expect == 0 && irq_enabled) irq_expect = 2;
          end
        end
      end

      // axi rules on the output
      if (hold_valid && (!m_axis_out_tvalid || m_axis_out_tdata !== hold_data || m_axis_out_tlast !== hold_last))
        fail("m_axis_out dropped tvalid or changed tdata or tlast before the beat transferred");
      hold_valid = m_axis_out_tvalid && !m_axis_out_tready;
      hold_data = m_axis_out_tdata;
      hold_last = m_axis_out_tlast;

      // input source
      if (!in_valid || s_axis_in_tready) begin
        if (in_queue.size() > 0 && (!gate_on_start || layer_started) && !rng_in.chance(in_gap)) begin
          draw = rng_in.next();
          in_valid = 1'b1;
          in_data = in_queue.pop_front();
          in_last = draw[0];
        end else begin
          in_valid = 1'b0;
        end
      end

      // residual source, with long stalls
      if (!res_valid || s_axis_res_tready) begin
        if (res_stall > 0) begin
          res_stall--;
          res_valid = 1'b0;
        end else if (res_stall_pct > 0 && rng_res.chance(res_stall_pct)) begin
          res_stall = rng_res.range(20, res_stall_max);
          res_valid = 1'b0;
        end else if (res_queue.size() > 0 && (!gate_on_start || layer_started) && !rng_res.chance(res_gap)) begin
          draw = rng_res.next();
          res_valid = 1'b1;
          res_data = res_queue.pop_front();
          res_last = draw[1];
        end else begin
          res_valid = 1'b0;
        end
      end

      // weight source
      if (!wgt_valid || s_axis_wgt_tready) begin
        if (wgt_queue.size() > 0 && !rng_wgt.chance(wgt_gap)) begin
          beat = wgt_queue.pop_front();
          wgt_valid = 1'b1;
          wgt_data = beat[63:0];
          wgt_last = beat[64];
        end else begin
          wgt_valid = 1'b0;
        end
      end
    end else begin
      // the core's reset abandons the layer, the open packet and the bench's sources
      if (layer_active && !layer_done) layer_abandoned = 1'b1;
      model.abandon();
      in_queue.delete();
      res_queue.delete();
      wgt_queue.delete();
      in_valid = 1'b0;
      res_valid = 1'b0;
      wgt_valid = 1'b0;
      hold_valid = 1'b0;
      res_stall = 0;
    end

    // output sink
    if (out_stall > 0) begin
      out_stall--;
      out_ready = 1'b0;
    end else if (out_stall_pct > 0 && rng_out.chance(out_stall_pct)) begin
      out_stall = rng_out.range(10, out_stall_max);
      out_ready = 1'b0;
    end else begin
      out_ready = rng_out.chance(out_ready_pct) && (out_cap < 0 || out_count < out_cap);
    end
  end

  // the top reads u_part0's psum_valid alone, so all eight must agree in every cycle out of reset
  int lockstep_beats = 0;
  always @(posedge clk) begin : lockstep
    bit running;
    bit any;
    bit all;
    running = 1'b1;
    any = 1'b0;
    all = 1'b1;
    foreach (psum_valid_seen[p]) begin
      running &= part_running_seen[p];
      any |= psum_valid_seen[p];
      all &= psum_valid_seen[p];
    end
    if (armed && running) begin
      psum_lockstep : assert (any == all)
        else fail($sformatf("psum_valid differs between partitions: %b%b%b%b%b%b%b%b (partition 7 first)",
                            psum_valid_seen[7], psum_valid_seen[6], psum_valid_seen[5], psum_valid_seen[4],
                            psum_valid_seen[3], psum_valid_seen[2], psum_valid_seen[1], psum_valid_seen[0]));
      if (all) lockstep_beats++;
    end
  end

  // inputs change half a cycle after the edge, clear of the design's gated clocks
  always @(negedge clk) begin : drive
    s_axis_in_tvalid = in_valid;
    s_axis_in_tdata = in_data;
    s_axis_in_tlast = in_last;
    s_axis_res_tvalid = res_valid;
    s_axis_res_tdata = res_data;
    s_axis_res_tlast = res_last;
    s_axis_wgt_tvalid = wgt_valid;
    s_axis_wgt_tdata = wgt_data;
    s_axis_wgt_tlast = wgt_last;
    m_axis_out_tready = out_ready;
  end

  // apb side: no wait states outside the reset window
  always @(posedge pclk) begin : apb_side
    int edge_number;
    edge_number = presetn ? prst_edges + 1 : 0;
    prst_edges <= edge_number;
    if (armed && apb_psel && apb_penable) begin
      if (edge_number <= 2 && apb_pready)
        fail($sformatf("apb_pready is high at pclk edge %0d after presetn rose (0: presetn low)", edge_number));
      if (edge_number > 2 && !apb_pready)
        fail("apb_pready is low in an access phase outside the APB reset window");
    end
  end

  // pclk edges from a time up to the edge that completed the last apb transfer
  function automatic int pclk_edges_since(realtime when);
    return int'($floor((apb_done_time - when) / PCLK_PERIOD)) + 1;
  endfunction

  // the core sees a request through two flip-flops, samples at the next edge and waits 3 cycles
  function automatic realtime sixth_clk_edge(realtime raised);
    real first;
    first = $ceil((raised - (clk_period - clk_high) - 0.001) / clk_period);
    return (clk_period - clk_high) + (first + 5.0) * clk_period;
  endfunction

  // apb master
  task automatic apb_transfer(bit write, bit [11:0] address, bit [31:0] wdata, output bit [31:0] rdata, output bit error, input bit now = 1'b0);
    int waits;
    if (!now) begin
      @(posedge pclk);
      #(1.0);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #(1.0);
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
      if (waits > 40) fail("an APB transfer never completed");
    end while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_done_time = $realtime;
    if (error === 1'bx || (!write && ^rdata === 1'bx)) fail($sformatf("APB response to address 0x%03x is unknown", address));
    #(1.0);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwdata = rng.next();
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] data, output bit error, input bit now = 1'b0);
    apb_transfer(1'b0, address, 32'd0, data, error, now);
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data, output bit error, input bit now = 1'b0);
    bit [31:0] unused;
    apb_transfer(1'b1, address, data, unused, error, now);
  endtask

  task automatic write_ok(bit [11:0] address, bit [31:0] data);
    bit error;
    apb_write(address, data, error);
    if (error) fail($sformatf("a write of 0x%08x to 0x%03x is refused with apb_pslverr", data, address));
  endtask

  task automatic write_refused(bit [11:0] address, bit [31:0] data);
    bit error;
    apb_write(address, data, error);
    if (!error) fail($sformatf("a write of 0x%08x to 0x%03x is taken, expected apb_pslverr", data, address));
  endtask

  task automatic read_value(bit [11:0] address, output bit [31:0] data);
    bit error;
    apb_read(address, data, error);
    if (error) fail($sformatf("a read of 0x%03x is refused with apb_pslverr", address));
  endtask

  task automatic read_expect(bit [11:0] address, bit [31:0] value);
    bit [31:0] data;
    read_value(address, data);
    if (data !== value) fail($sformatf("register 0x%03x reads 0x%08x, expected 0x%08x", address, data, value));
  endtask

  task automatic read_status(output bit busy, output bit core_reset, input bit now = 1'b0);
    bit [31:0] data;
    bit error;
    apb_read(STATUS, data, error, now);
    if (error) fail("a read of STATUS is refused with apb_pslverr");
    if (data[31:2] != 0) fail($sformatf("STATUS reads 0x%08x, with bits outside its fields", data));
    busy = data[0];
    core_reset = data[1];
    if (pclk_edges_since(core_change_time) >= 5 && pclk_edges_since(apb_rise_time) >= 5 && core_reset != !rst_n)
      fail($sformatf("STATUS.CORE_RESET is %b %0d pclk edges after rst_n became %b", core_reset, pclk_edges_since(core_change_time), rst_n));
  endtask

  task automatic expect_status(bit busy, bit core_reset);
    bit seen_busy;
    bit seen_core_reset;
    read_status(seen_busy, seen_core_reset);
    if (seen_busy != busy || seen_core_reset != core_reset)
      fail($sformatf("STATUS reads BUSY %b CORE_RESET %b, expected %b %b", seen_busy, seen_core_reset, busy, core_reset));
  endtask

  // registers at their reset values
  task automatic expect_defaults();
    read_expect(ID, 32'h49524501);
    read_expect(HWCFG, 32'h00050848);
    read_expect(CTRL, 32'h0);
    read_expect(IRQ_STATUS, 32'h0);
    read_expect(IRQ_ENABLE, 32'h0);
    read_expect(WIDTH, 32'h0);
    read_expect(HEIGHT, 32'h0);
    read_expect(ZERO_POINT, 32'h0);
    read_expect(RELU6, 32'h0000FFFF);
  endtask

  task automatic set_irq_enable(bit value);
    write_ok(IRQ_ENABLE, {31'(rng.next()), value});
    irq_enabled = value;
    irq_expect = irq_done & value;
    irq_deadline = cycle + 6;
  endtask

  task automatic clear_done();
    write_ok(IRQ_STATUS, 32'h1);
    irq_done = 1'b0;
    irq_expect = 0;
    irq_deadline = cycle + 6;
  endtask

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // a time away from the clock edges
  task automatic off_clk_edge();
    @(posedge clk);
    #(clk_period * real'(rng.range(15, 85)) / 100.0);
  endtask

  task automatic off_pclk_edge();
    @(posedge pclk);
    #(PCLK_PERIOD * real'(rng.range(10, 90)) / 100.0);
  endtask

  // resets fall clear of their own clock's edges, so edge counts are exact
  function automatic real edge_distance(real first, real period);
    real offset;
    offset = $realtime - first;
    offset = offset - period * $floor(offset / period);
    return offset < period - offset ? offset : period - offset;
  endfunction

  task automatic assert_core_reset();
    while (edge_distance(clk_period - clk_high, clk_period) < 0.1) #0.05;
    rst_n = 1'b0;
    core_change_time = $realtime;
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    core_change_time = $realtime;
  endtask

  task automatic assert_apb_reset();
    while (edge_distance(pclk_phase, PCLK_PERIOD) < 0.3) #0.1;
    presetn = 1'b0;
    apb_fall_time = $realtime;
    irq_expect = 2;
    irq_enabled = 1'b0;
    irq_done = 1'b0;
  endtask

  task automatic release_apb_reset();
    presetn = 1'b1;
    apb_rise_time = $realtime;
  endtask

  // both resets from a random bench state and a random start time
  task automatic power_on();
    in_data = rng.wide();
    res_data = rng.wide();
    wgt_data = {rng.next(), rng.next()};
    apb_paddr = 12'(rng.next());
    apb_pwdata = rng.next();
    apb_pwrite = rng.chance(50);
    #(real'(rng.range(0, 20000)) / 1000.0);
    fork
      begin
        clk_cycles(32 + rng.range(0, 40));
        #(clk_period * real'(rng.range(15, 85)) / 100.0);
        release_core_reset();
      end
      begin
        repeat (4 + rng.range(0, 8)) @(posedge pclk);
        #(PCLK_PERIOD * real'(rng.range(10, 90)) / 100.0);
        release_apb_reset();
      end
    join
    clk_cycles(16);
    repeat (3) @(posedge pclk);
    $asserton;
    armed = 1'b1;
    irq_expect = 0;
    irq_deadline = cycle + 6;
  endtask

  // layers
  task automatic set_layer(ire_layer next);
    layer = next;
    layer_active = next != null;
    layer_abandoned = 1'b0;
    layer_started = 1'b0;
    layer_done = 1'b0;
    in_count = 0;
    res_count = 0;
    out_count = 0;
  endtask

  task automatic configure(ire_layer next);
    write_ok(WIDTH, 32'(next.width));
    write_ok(HEIGHT, 32'(next.height));
    write_ok(ZERO_POINT, {16'd0, 8'(next.zo), 8'(next.zr)});
    write_ok(RELU6, {16'd0, 8'(next.cd), 8'(next.ce)});
  endtask

  task automatic offer(ire_layer next);
    foreach (next.pixel[i]) in_queue.push_back(next.pixel[i]);
    foreach (next.residual[i]) res_queue.push_back(next.residual[i]);
  endtask

  task automatic start_layer(ire_layer next, bit queue = 1'b1);
    bit error;
    set_layer(next);
    if (queue) offer(next);
    irq_expect = irq_done & irq_enabled;
    apb_write(CTRL, 32'h1, error);
    if (error) fail($sformatf("a START of a %0dx%0d layer is refused with apb_pslverr", next.width, next.height));
    start_cycle = cycle;
  endtask

  function automatic void check_progress(int idle_limit);
    if (cycle > progress_cycle + idle_limit && cycle > start_cycle + idle_limit)
      fail($sformatf("no progress for %0d cycles: %0d inputs, %0d residuals, %0d outputs of %0d taken, %0d weight beats, tready in %b res %b wgt %b, tvalid out %b",
                     idle_limit, in_count, res_count, out_count, layer.pixels(), wgt_beats,
                     s_axis_in_tready, s_axis_res_tready, s_axis_wgt_tready, m_axis_out_tvalid));
  endfunction

  task automatic wait_outputs(int idle_limit = 4000, int count = 0);
    if (count == 0) count = layer.pixels();
    while (out_count < count) begin
      @(posedge clk);
      check_progress(idle_limit);
    end
  endtask

  task automatic wait_inputs(int count, int idle_limit = 4000);
    while (in_count < count) begin
      @(posedge clk);
      check_progress(idle_limit);
    end
  endtask

  task automatic wait_started(int limit = 3000);
    for (int waited = 0; !layer_started; waited++) begin
      @(posedge clk);
      if (waited > limit) fail($sformatf("no s_axis_in_tready or s_axis_res_tready within %0d cycles of START", limit));
    end
  endtask

  // poll STATUS until BUSY falls
  task automatic wait_idle(int polls = 300);
    bit busy;
    bit core_reset;
    for (int i = 0; ; i++) begin
      read_status(busy, core_reset);
      if (!busy) break;
      if (i >= polls) fail("STATUS.BUSY never falls");
    end
    if (layer_active && !layer_abandoned && layer_started && !layer_done)
      fail($sformatf("STATUS.BUSY fell after %0d of %0d output beats", out_count, layer.pixels()));
  endtask

  task automatic finish_layer(bit expect_done = 1'b1, int idle_limit = 4000);
    bit [31:0] data;
    wait_outputs(idle_limit);
    wait_idle();
    read_value(IRQ_STATUS, data);
    if (data !== {31'd0, expect_done})
      fail($sformatf("IRQ_STATUS reads 0x%08x after the layer, expected DONE %b", data, expect_done));
    irq_done = expect_done;
    irq_expect = irq_done & irq_enabled;
    irq_deadline = cycle + 6;
    if (expect_done) begin
      clk_cycles(8);
      clear_done();
      read_expect(IRQ_STATUS, 32'h0);
    end
    $display("layer %0dx%0d: %0d output beats checked", layer.width, layer.height, out_count);
    set_layer(null);
  endtask

  task automatic run_layer(ire_layer next, int idle_limit = 4000);
    configure(next);
    start_layer(next);
    finish_layer(1'b1, idle_limit);
  endtask

  // weights
  task automatic send(bit [64:0] beats[$]);
    foreach (beats[i]) wgt_queue.push_back(beats[i]);
  endtask

  task automatic wait_weights(int limit = 20000);
    int waited;
    waited = 0;
    while (wgt_queue.size() > 0 || wgt_valid) begin
      @(posedge clk);
      if (++waited > limit) fail($sformatf("weight beats still waiting after %0d cycles", limit));
    end
  endtask

  task automatic load(bit noise = 1'b0);
    bit [64:0] beats[$];
    plan.packets(beats, rng, noise);
    if (!noise) beats[beats.size() - 17][15:8] = 8'hFF;
    send(beats);
    wait_weights();
    if (!model.complete()) fail("bench: weight load left words unwritten");
    model.decode();
    if (!model.same_params(plan)) fail("bench: weight packets do not decode to the planned weights");
  endtask

  function automatic ire_layer new_layer(int width, int height, bit smooth);
    ire_layer next;
    next = new(width, height);
    if (smooth) begin
      gen.smooth_image(next.pixel, width, height);
      gen.smooth_image(next.residual, width, height);
    end else begin
      gen.random_image(next.pixel);
      gen.random_image(next.residual);
    end
    next.zr = rng.range(0, 255);
    next.zo = rng.range(0, 255);
    next.ce = rng.range(1, 255);
    next.cd = rng.range(1, 255);
    return next;
  endfunction

  function automatic ire_layer same_config(ire_layer base);
    ire_layer next;
    next = new_layer(base.width, base.height, 1'b0);
    next.zr = base.zr;
    next.zo = base.zo;
    next.ce = base.ce;
    next.cd = base.cd;
    return next;
  endfunction

  // weights drawn at random and tuned for half zeros on a sample layer
  task automatic plan_weights(ire_layer sample);
    plan = new();
    gen.random_weights(plan, -128, 127);
    gen.tune(plan, sample);
  endtask

  function automatic void report_zeros(string prefix, ire_layer done);
    $display("FIGURE %sexpanded_zero_pct %0.1f", prefix, 100.0 * real'(done.e_zero) / real'(done.activations));
    $display("FIGURE %sprojection_zero_pct %0.1f", prefix, 100.0 * real'(done.d_zero) / real'(done.activations));
  endfunction

  function automatic real pixel_cycles(ire_layer done);
    return real'(last_out_cycle - first_out_cycle) / real'(done.pixels() - 1);
  endfunction

  // the specified rate holds from width 3 up, with every stream ready and about half zeros
  function automatic void check_rate(ire_layer done);
    if (pixel_cycles(done) > 36.0)
      fail($sformatf("%0.2f clk cycles per output pixel on a %0dx%0d layer with every stream ready, above the specified 36",
                     pixel_cycles(done), done.width, done.height));
  endfunction

  // sustained reference layer with zeros from the data
  task automatic test_workload();
    ire_layer next;
    bit [31:0] hwcfg;
    power_on();
    read_value(HWCFG, hwcfg);
    $display("FIGURE expansion_lanes %0d", hwcfg[3:0]);
    next = new_layer(24, 4, 1'b1);
    next.ce = 230;
    next.cd = 220;
    plan_weights(next);
    load();
    set_irq_enable(1'b1);
    run_layer(next);
    $display("FIGURE pixel_cycles %0.2f", pixel_cycles(next));
    report_zeros("", next);
    check_rate(next);
    $display("workload: %0dx%0d layer, first output %0d cycles after START, %0d output cycles",
             next.width, next.height, first_out_cycle - start_cycle, last_out_cycle - first_out_cycle);
  endtask

  // zeros drawn independently for each pixel
  task automatic test_independent();
    ire_layer next;
    power_on();
    next = new_layer(16, 4, 1'b0);
    next.ce = 255;
    next.cd = 255;
    plan_weights(next);
    load();
    run_layer(next);
    $display("FIGURE independent_pixel_cycles %0.2f", pixel_cycles(next));
    report_zeros("independent_", next);
    check_rate(next);
  endtask

  // output back-pressure, a late residual stream, and the next layer offered early
  task automatic test_stall();
    ire_layer first;
    ire_layer second;
    power_on();
    first = new_layer(10, 4, 1'b1);
    plan_weights(first);
    wgt_gap = 40;
    load();
    in_gap = 20;
    res_gap = 30;
    res_stall_pct = 3;
    res_stall_max = 600;
    out_ready_pct = 50;
    out_stall_pct = 2;
    out_stall_max = 300;
    set_irq_enable(1'b1);
    configure(first);
    start_layer(first);
    wait_inputs(first.pixels(), 5000);
    second = new_layer(5, 3, 1'b0);
    offer(second);
    finish_layer(1'b1, 5000);
    configure(second);
    start_layer(second, 1'b0);
    finish_layer(1'b1, 5000);
    $display("stall: two layers with %0d and %0d pixels under back-pressure", first.pixels(), second.pixels());
  endtask

  // probe and full widths, short heights, saturation and negative sums
  task automatic test_shapes();
    ire_layer sample;
    ire_layer next;
    int shapes_a[7][2] = '{'{1, 1}, '{2, 1}, '{3, 1}, '{1, 2}, '{2, 2}, '{3, 2}, '{80, 2}};
    int shapes_b[6][2] = '{'{80, 1}, '{3, 3}, '{1, 3}, '{2, 4}, '{3, 11}, '{1, 21}};
    int saturated[3];
    int negative;
    int ties;
    power_on();
    set_irq_enable(1'b1);

    // extreme biases and requantizer corners on a third of the channels
    sample = new_layer(8, 2, 1'b0);
    plan_weights(sample);
    for (int i = 0; i < 48; i++) begin
      int j;
      j = rng.range(0, CEXP - 1);
      gen.corner(plan.be[j], plan.me[j], plan.se[j]);
      j = rng.range(0, CEXP - 1);
      gen.corner(plan.bd[j], plan.md[j], plan.sd[j]);
    end
    for (int i = 0; i < 6; i++) begin
      int o;
      o = rng.range(0, COUT - 1);
      gen.corner(plan.bo[o], plan.mo[o], plan.so[o]);
    end
    load();
    saturated = '{0, 0, 0};
    negative = 0;
    ties = 0;
    foreach (shapes_a[i]) begin
      next = new_layer(shapes_a[i][0], shapes_a[i][1], rng.chance(50));
      if (i == 0) next.ce = 0;
      run_layer(next);
      foreach (saturated[k]) saturated[k] += next.saturations[k];
      ties += next.negative_ties;
    end

    // negative projection sums with nonzero zero points
    sample = new_layer(8, 2, 1'b1);
    plan = new();
    gen.random_weights(plan, -128, 127);
    for (int o = 0; o < COUT; o++) begin
      for (int j = 0; j < CEXP; j++) plan.wp[o][j] = rng.range(-128, 16);
    end
    gen.tune(plan, sample);
    for (int o = 0; o < COUT; o++) plan.bo[o] = rng.range(-20000, 0);
    load();
    foreach (shapes_b[i]) begin
      next = new_layer(shapes_b[i][0], shapes_b[i][1], 1'b1);
      next.zo = rng.range(128, 255);
      next.zr = rng.range(1, 60);
      run_layer(next);
      negative += next.negative_sums;
      foreach (saturated[k]) saturated[k] += next.saturations[k];
      ties += next.negative_ties;
    end
    $display("shapes: %0d layers, saturated bias adds %0d in expansion, %0d in depthwise, %0d in projection, %0d negative projection sums, %0d negative sums at a rounding tie",
             $size(shapes_a) + $size(shapes_b), saturated[0], saturated[1], saturated[2], negative, ties);
    if (negative == 0 || ties == 0 || saturated[0] == 0 || saturated[1] == 0 || saturated[2] == 0)
      fail("bench: the shapes run drew no case of a corner it must cover");
  endtask

  // sums that requantize to just above 2^17 in channels 9 and 10 of every partition
  function automatic void plan_requantizer_corner();
    for (int p = 0; p < PARTS; p++) begin
      int j;
      j = 16 * p + 9;
      for (int c = 0; c < CIN; c++) plan.we[j][c] = c == 0;
      plan.be[j] = 131072;
      plan.me[j] = 1;
      plan.se[j] = 1;
      for (int k = 0; k < 9; k++) plan.tap[j][k] = k == 4;
      plan.bd[j] = 0;
      plan.md[j] = 1;
      plan.sd[j] = 0;
      j = 16 * p + 10;
      for (int k = 0; k < 9; k++) plan.tap[j][k] = k == 4;
      plan.bd[j] = 131072;
      plan.md[j] = 1;
      plan.sd[j] = 1;
    end
  endfunction

  // input taken ahead of the output while m_axis_out_tready is held low
  task automatic hold_output(int quiet, int limit);
    int taken;
    longint since;
    out_ready_pct = 0;
    taken = in_count;
    since = cycle;
    for (int waited = 0; cycle < since + quiet; waited++) begin
      @(posedge clk);
      if (in_count != taken) begin
        taken = in_count;
        since = cycle;
      end
      if (waited > limit) fail($sformatf("input still taken %0d cycles into an output stall", limit));
    end
    $display("output stall: %0d input pixels taken, %0d output beats sent, input stopped %0d cycles before the stall ended",
             in_count, out_count, quiet);
    out_ready_pct = 100;
    progress_cycle = cycle;
  endtask

  // With m_axis_out_tready held after k beats, the depthwise window stops one output further on for each k,
  // and the input taken follows the row-bank rule: pixel (y, x) is expanded once the depthwise stage has
  // begun output (y-3, max(x-1, 0)). Over one row of k the count therefore rises by 0 once (window at
  // column 0, pixel (y, 0) waiting) and by 2 once (the window leaves column 0).
  task automatic bank_wait(ire_layer base);
    ire_layer next;
    int taken[$];
    int seen;
    longint since;
    int rises[$];
    for (int k = 0; k <= 3; k++) begin
      next = new_layer(3, 20, 1'b0);
      next.ce = base.ce;
      next.cd = base.cd;
      out_cap = k;
      configure(next);
      start_layer(next);
      seen = in_count;
      since = cycle;
      for (int waited = 0; cycle < since + 400; waited++) begin
        @(posedge clk);
        if (in_count != seen) begin
          seen = in_count;
          since = cycle;
        end
        if (waited > 20000) fail("input still taken 20000 cycles into an output stall");
      end
      if (out_count != k) fail($sformatf("bench: %0d output beats sent before the stall, expected %0d", out_count, k));
      taken.push_back(in_count);
      out_cap = -1;
      progress_cycle = cycle;
      finish_layer();
    end
    for (int k = 0; k < 3; k++) rises.push_back(taken[k + 1] - taken[k]);
    $display("bank wait: %0d %0d %0d %0d input pixels taken with the output held after 0 to 3 beats", taken[0], taken[1], taken[2], taken[3]);
    foreach (rises[k]) begin
      if (rises[k] < 0 || rises[k] > 2)
        fail($sformatf("bench: the stall after %0d beats took %0d more input pixels than after %0d", k + 1, rises[k], k));
    end
    if (rises.find_first_index(x) with (x == 0) .size() == 0)
      fail("with the depthwise window held at column 0 the expansion took the pixel whose bank slot that window still needs");
  endtask

  // A core reset that falls 5 pclk cycles or more after the last output beat must leave IRQ_STATUS.DONE set.
  // Offsets are in pclk cycles after the beat; those under 5 may leave DONE either way.
  task automatic done_race(ire_layer base);
    real offsets[4] = '{5.0, 5.2, 4.0, 2.0};
    ire_layer next;
    real fell;
    bit [31:0] data;
    bit busy;
    bit core_reset;
    foreach (offsets[i]) begin
      next = new_layer(8, 1, 1'b0);
      next.ce = base.ce;
      next.cd = base.cd;
      configure(next);
      start_layer(next);
      wait_outputs();
      while ($realtime < last_out_time + offsets[i] * PCLK_PERIOD) #0.05;
      assert_core_reset();
      fell = (core_change_time - last_out_time) / PCLK_PERIOD;
      #(32 * clk_period);
      release_core_reset();
      clk_cycles(20);
      read_status(busy, core_reset);
      if (busy) fail("STATUS.BUSY reads 1 after a core reset that followed the layer's last output beat");
      read_value(IRQ_STATUS, data);
      if (offsets[i] >= 5.0 && data !== 32'h1)
        fail($sformatf("IRQ_STATUS reads 0x%08x after a core reset %0.2f pclk cycles after the last output beat, expected DONE 1",
                       data, fell));
      $display("done race: core reset %0.2f pclk cycles after the last output beat, DONE %0d", fell, data[0]);
      irq_done = data[0];
      irq_expect = irq_done & irq_enabled;
      irq_deadline = cycle + 6;
      if (irq_done) clear_done();
      set_layer(null);
    end
  endtask

  // dense values, requantizer corners, a full partial-sum store, the report of a layer's end and the largest height
  task automatic test_limits();
    ire_layer sample;
    ire_layer next;
    bit busy;
    bit core_reset;
    power_on();
    set_irq_enable(1'b1);

    // every expanded and depthwise value nonzero, so each partition packs all 16
    sample = new_layer(12, 3, 1'b0);
    sample.ce = 240;
    sample.cd = 250;
    plan = new();
    gen.random_weights(plan, -128, 127);
    plan_requantizer_corner();
    gen.tune(plan, sample, 1'b1);
    plan_requantizer_corner();
    gen.tune_output(plan, sample);
    load();
    run_layer(sample);
    if (sample.e_zero != 0 || sample.d_zero != 0)
      fail($sformatf("bench: the dense layer has %0d zeros in E and %0d in D", sample.e_zero, sample.d_zero));

    // a long output stall early in a full-width layer fills every buffer
    next = new_layer(80, 6, 1'b0);
    next.ce = sample.ce;
    next.cd = sample.cd;
    configure(next);
    start_layer(next);
    wait_outputs(4000, 2);
    hold_output(2000, 40000);
    finish_layer();

    // the row-bank wait and the race of a core reset with the report of the layer's end
    bank_wait(sample);
    done_race(sample);

    // the largest height, one pixel wide
    next = new_layer(1, 4095, 1'b0);
    next.ce = sample.ce;
    next.cd = sample.cd;
    run_layer(next);
    next = new_layer(3, 2, 1'b0);
    next.ce = sample.ce;
    next.cd = sample.cd;
    run_layer(next);
  endtask

  // the row-bank wait and the end-of-layer race alone
  task automatic test_bank_wait();
    ire_layer sample;
    power_on();
    sample = new_layer(3, 20, 1'b0);
    plan_weights(sample);
    load();
    set_irq_enable(1'b1);
    bank_wait(sample);
    done_race(sample);
  endtask

  // weight stream corner cases
  task automatic test_weights();
    ire_layer next;
    ire_layer later;
    bit [64:0] beats[$];
    bit busy;
    bit core_reset;
    int count_before;
    power_on();
    next = new_layer(6, 2, 1'b1);
    plan_weights(next);
    wgt_gap = 30;
    load(1'b1);

    // masks, reserved codes, words beyond depth, header-only packets
    beats.push_back({1'b0, ire_model::header(0, 8'h00, 0)});
    repeat (8) beats.push_back({1'b0, rng.next(), rng.next()});
    beats[$][64] = 1'b1;
    beats.push_back({1'b0, ire_model::header(1, 8'hA5, 4)});
    for (int a = 4; a < 10; a++) beats.push_back({a == 9, rng.next(), rng.next()});
    for (int m = 5; m < 8; m++) begin
      beats.push_back({1'b0, ire_model::header(m, 8'hFF, rng.range(0, 20))});
      repeat (4) beats.push_back({1'b0, rng.next(), rng.next()});
      beats[$][64] = 1'b1;
    end
    beats.push_back({1'b0, ire_model::header(2, 8'hFF, 30)});
    for (int a = 30; a < 35; a++) beats.push_back({a == 34, rng.next(), rng.next()});
    beats.push_back({1'b0, ire_model::header(3, 8'hFF, 40)});
    for (int a = 40; a < 43; a++) beats.push_back({a == 42, rng.next(), rng.next()});
    beats.push_back({1'b0, ire_model::header(3, 8'h3C, 31)});
    beats.push_back({1'b0, 18'(rng.next()), ire_model::param_word(rng.range(-3000, 3000), rng.range(1000, 9000), 18)});
    beats.push_back({1'b1, rng.next(), rng.next()});
    beats.push_back({1'b0, ire_model::header(4, 8'h00, 14)});
    for (int a = 14; a < 18; a++) beats.push_back({a == 17, 18'(rng.next()), ire_model::param_word(rng.range(-4000, 4000), rng.range(1, 40), 18)});
    beats.push_back({1'b0, ire_model::header(4, 8'hFF, 21)});
    beats.push_back({1'b1, rng.next(), rng.next()});
    beats.push_back({1'b1, ire_model::header(0, 8'hFF, 0)});
    beats.push_back({1'b0, ire_model::header(2, 8'h81, 8)});
    beats.push_back({1'b1, rng.next(), rng.next()});
    beats.push_back({1'b0, ire_model::header(0, 8'hFF, 40)});
    for (int a = 40; a < 43; a++) beats.push_back({a == 42, rng.next(), rng.next()});
    count_before = model.words_dropped;
    send(beats);
    wait_weights();
    $display("weights: %0d corner words dropped, %0d written in all", model.words_dropped - count_before, model.words_written);
    if (model.words_dropped - count_before != 8 + 12 + 3 + 3 + 1 + 2 + 1) fail("bench: corner packets dropped an unplanned number of words");

    // words after address 127 are dropped, and the address does not wrap to 0
    beats.delete();
    beats.push_back({1'b0, ire_model::header(0, 8'hFF, 124)});
    for (int a = 124; a < 132; a++) beats.push_back({a == 131, rng.next(), rng.next()});
    beats.push_back({1'b0, ire_model::header(1, 8'hFF, 127)});
    for (int a = 127; a < 130; a++) beats.push_back({a == 129, rng.next(), rng.next()});
    beats.push_back({1'b0, ire_model::header(2, 8'hFF, 126)});
    for (int a = 126; a < 130; a++) beats.push_back({a == 129, rng.next(), rng.next()});
    beats.push_back({1'b0, ire_model::header(3, 8'hFF, 127)});
    for (int a = 127; a < 129; a++) beats.push_back({a == 128, rng.next(), rng.next()});
    beats.push_back({1'b0, ire_model::header(4, 8'h00, 127)});
    for (int a = 127; a < 130; a++) beats.push_back({a == 129, rng.next(), rng.next()});
    count_before = model.words_dropped;
    send(beats);
    wait_weights();
    if (model.words_dropped - count_before != 4 + 3 + 4 + 2 + 3) fail("bench: packets past address 127 dropped an unplanned number of words");
    set_irq_enable(1'b1);
    run_layer(next);

    // a packet offered while a layer runs waits for its end
    next = same_config(next);
    start_layer(next);
    wait_started();
    beats.delete();
    beats.push_back({1'b0, ire_model::header(2, 8'h0F, 0)});
    for (int a = 0; a < 4; a++) beats.push_back({a == 3, plan.word_of(2, 0, a) ^ 64'h0000_0000_0101_0101});
    beats.push_back({1'b0, ire_model::header(4, 8'h00, 0)});
    beats.push_back({1'b1, 18'd0, ire_model::param_word(rng.range(-100, 100), rng.range(1000, 9000), 19)});
    count_before = wgt_beats;
    send(beats);
    finish_layer();
    wait_weights();
    if (wgt_beats != count_before + beats.size()) fail("bench: weight beats lost");
    later = same_config(next);
    run_layer(later);

    // a start waits while a packet is open
    beats.delete();
    beats.push_back({1'b0, ire_model::header(1, 8'h03, 0)});
    for (int a = 0; a < 32; a++) beats.push_back({a == 31, rng.next(), rng.next()});
    for (int a = 0; a < 11; a++) wgt_queue.push_back(beats.pop_front());
    wait_weights();
    next = same_config(later);
    start_layer(next);
    clk_cycles(200);
    if (layer_started) fail("a layer starts while a weight packet is open");
    read_status(busy, core_reset);
    if (!busy) fail("STATUS.BUSY is low while a start waits for an open weight packet");
    send(beats);
    wait_weights();
    finish_layer();
  endtask

  // register map and access rules
  task automatic test_apb();
    ire_layer next;
    bit [31:0] data;
    bit [31:0] values[4];
    bit [11:0] unmapped[6];
    bit [31:0] bad_widths[3] = '{32'd0, 32'd81, 32'd127};
    bit error;
    bit busy;
    bit core_reset;
    power_on();
    expect_defaults();
    expect_status(1'b0, 1'b0);

    // unmapped addresses
    unmapped[0] = 12'h018;
    unmapped[1] = 12'h01C;
    unmapped[2] = 12'h030;
    unmapped[3] = 12'h420;
    unmapped[4] = 12'h824;
    unmapped[5] = 12'(rng.range(13, 1023) * 4);
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, error);
      if (!error || data !== 0) fail($sformatf("a read of unmapped 0x%03x gives 0x%08x pslverr %b", unmapped[i], data, error));
    end

    // low address bits are ignored
    read_expect(12'h001, 32'h49524501);
    read_expect(12'h007, 32'h00050848);
    write_ok(12'h023, 32'hFFFF_FF85);
    read_expect(WIDTH, 32'h05);

    // read and write registers keep their fields only
    values = '{rng.next(), rng.next(), rng.next(), rng.next()};
    write_ok(WIDTH, values[0]);
    write_ok(HEIGHT, values[1]);
    write_ok(ZERO_POINT, values[2]);
    write_ok(RELU6, values[3]);
    write_ok(IRQ_ENABLE, 32'hFFFF_FFFE);
    read_expect(WIDTH, values[0] & 32'h7F);
    read_expect(HEIGHT, values[1] & 32'hFFF);
    read_expect(ZERO_POINT, values[2] & 32'hFFFF);
    read_expect(RELU6, values[3] & 32'hFFFF);
    read_expect(IRQ_ENABLE, 32'h0);

    // read-only registers and unmapped writes change nothing
    apb_write(ID, rng.next(), error);
    apb_write(HWCFG, rng.next(), error);
    apb_write(STATUS, 32'hFFFF_FFFF, error);
    apb_write(IRQ_STATUS, 32'hFFFF_FFFE, error);
    if (error) fail("a write to IRQ_STATUS is refused");
    foreach (unmapped[i]) write_refused(unmapped[i], 32'hFFFF_FFFF);
    read_expect(ID, 32'h49524501);
    read_expect(HWCFG, 32'h00050848);
    expect_status(1'b0, 1'b0);
    read_expect(IRQ_STATUS, 32'h0);
    read_expect(WIDTH, values[0] & 32'h7F);
    read_expect(HEIGHT, values[1] & 32'hFFF);
    read_expect(ZERO_POINT, values[2] & 32'hFFFF);
    read_expect(RELU6, values[3] & 32'hFFFF);

    // refused starts and a write of 0 start nothing
    set_layer(null);
    write_ok(HEIGHT, 32'd3);
    foreach (bad_widths[i]) begin
      write_ok(WIDTH, bad_widths[i]);
      write_refused(CTRL, 32'h1);
      expect_status(1'b0, 1'b0);
    end
    write_ok(WIDTH, 32'd4);
    write_ok(HEIGHT, 32'd0);
    write_refused(CTRL, 32'h1);
    expect_status(1'b0, 1'b0);
    write_ok(HEIGHT, 32'd3);
    apb_write(CTRL, 32'hFFFF_FFFE, error);
    clk_cycles(100);
    expect_status(1'b0, 1'b0);

    // writes while busy, with the output held back
    next = new_layer(3, 2, 1'b0);
    plan_weights(next);
    load();
    set_irq_enable(1'b1);
    configure(next);
    out_ready_pct = 0;
    start_layer(next);
    expect_status(1'b1, 1'b0);
    write_refused(WIDTH, 32'd7);
    write_refused(HEIGHT, 32'd9);
    write_refused(ZERO_POINT, 32'h1234);
    write_refused(RELU6, 32'h4321);
    write_refused(CTRL, 32'h1);
    set_irq_enable(1'b0);
    set_irq_enable(1'b1);
    write_ok(IRQ_STATUS, 32'h1);
    read_expect(IRQ_STATUS, 32'h0);
    read_expect(WIDTH, 32'd3);
    read_expect(HEIGHT, 32'd2);
    read_expect(ZERO_POINT, {16'd0, 8'(next.zo), 8'(next.zr)});
    read_expect(RELU6, {16'd0, 8'(next.cd), 8'(next.ce)});
    read_expect(CTRL, 32'h0);
    expect_status(1'b1, 1'b0);
    out_ready_pct = 100;

    // irq follows DONE and its enable
    wait_outputs();
    wait_idle();
    read_expect(IRQ_STATUS, 32'h1);
    irq_done = 1'b1;
    irq_expect = 1;
    irq_deadline = cycle + 6;
    clk_cycles(10);
    set_irq_enable(1'b0);
    clk_cycles(10);
    set_irq_enable(1'b1);
    clk_cycles(10);
    write_ok(IRQ_STATUS, 32'h0);
    read_expect(IRQ_STATUS, 32'h1);
    clk_cycles(10);
    clear_done();
    read_expect(IRQ_STATUS, 32'h0);
    clk_cycles(10);
    set_layer(null);

    // DONE without the enable leaves irq low
    set_irq_enable(1'b0);
    next = same_config(next);
    start_layer(next);
    finish_layer();
    set_irq_enable(1'b1);
    next = same_config(next);
    start_layer(next);
    wait_outputs();
    wait_idle();
    read_expect(IRQ_STATUS, 32'h1);
    irq_done = 1'b1;
    set_irq_enable(1'b0);
    clk_cycles(10);
    set_irq_enable(1'b1);
    clk_cycles(10);
    clear_done();
    clk_cycles(10);
    set_layer(null);

    // a 1 x 1 layer ends before a slow pclk side takes its request back
    next = new_layer(1, 1, 1'b0);
    configure(next);
    pclk_period = 40 * PCLK_PERIOD;
    @(posedge pclk);
    start_layer(next);
    finish_layer();
    pclk_period = PCLK_PERIOD;
    @(posedge pclk);
    next = same_config(next);
    run_layer(next);

    // test mode hands rst_n straight through, so STATUS.CORE_RESET falls in the first read after it rises
    test_mode = 1'b1;
    off_clk_edge();
    assert_core_reset();
    clk_cycles(32);
    expect_status(1'b0, 1'b1);
    @(posedge pclk);
    #(1.0);
    while (edge_distance(clk_period - clk_high, clk_period) < 0.1) #0.05;
    release_core_reset();
    read_status(busy, core_reset, 1'b1);
    if (core_reset) fail("STATUS.CORE_RESET reads 1 in test mode, in a read that began after rst_n rose");
    clk_cycles(40);
    test_mode = 1'b0;
    clk_cycles(10);
    next = same_config(next);
    run_layer(next);
  endtask

  // the first weight beat after rst_n rises is taken at the ninth clk edge
  task automatic offer_weight_now(bit [64:0] beat);
    wgt_first_edge = -1;
    wgt_data = beat[63:0];
    wgt_last = beat[64];
    wgt_valid = 1'b1;
    s_axis_wgt_tdata = beat[63:0];
    s_axis_wgt_tlast = beat[64];
    s_axis_wgt_tvalid = 1'b1;
  endtask

  task automatic check_first_weight();
    clk_cycles(12);
    if (wgt_first_edge != 9)
      fail($sformatf("the weight beat offered as rst_n rose is taken at clk edge %0d, expected 9", wgt_first_edge));
  endtask

  // the first apb transfer after presetn rises completes at the third pclk edge
  task automatic check_first_apb();
    bit busy;
    bit core_reset;
    read_status(busy, core_reset, 1'b1);
    if (pclk_edges_since(apb_rise_time) != 3)
      fail($sformatf("the APB transfer offered as presetn rose completes at pclk edge %0d, expected 3", pclk_edges_since(apb_rise_time)));
  endtask

  // clk cycles from the START write to the layer's first handshake
  task automatic measure_handshake(ire_layer sample, output int span);
    configure(sample);
    start_layer(sample);
    wait_started();
    span = int'(started_cycle - start_cycle);
    finish_layer();
    $display("start handshake: %0d clk cycles from the START write to the first tready", span);
  endtask

  // the same layer started at the same clk edge after two core resets moves every beat at the same edges
  task automatic check_repeatable(ire_layer sample);
    int seen[2][$];
    configure(sample);
    for (int trial = 0; trial < 2; trial++) begin
      off_clk_edge();
      assert_core_reset();
      clk_cycles(32);
      #(clk_period * 0.3);

      // the resets end on edges of either parity since time 0
      if (cycle % 2 != trial) begin
        @(posedge clk);
        #(clk_period * 0.3);
      end
      release_core_reset();

      // a START held back by an open packet begins when the packet closes at a chosen edge
      offer_weight_now({1'b0, ire_model::header(5, 8'hFF, 0)});
      gate_on_start = 1'b1;
      edge_log.delete();
      log_edges = 1'b1;
      repeat (4) @(posedge pclk);
      start_layer(sample);
      while (rise_edges < 199) begin
        @(posedge clk);
        #(clk_period * 0.1);
      end
      if (layer_started) fail("a layer starts while a weight packet is open");
      wgt_queue.push_back({1'b1, rng.next(), rng.next()});
      finish_layer();
      log_edges = 1'b0;
      gate_on_start = 1'b0;
      seen[trial] = edge_log;
    end
    if (seen[0].size() != 3 * sample.pixels() || seen[1].size() != seen[0].size())
      fail($sformatf("bench: %0d and %0d transfers logged for a layer of %0d pixels", seen[0].size(), seen[1].size(), sample.pixels()));
    foreach (seen[0][i]) begin
      if (seen[0][i] != seen[1][i])
        fail($sformatf("transfer %0d of the same layer (%s) is at clk edge %0d after one core reset and at %0d after another",
                       i, seen[0][i] >= 200000 ? "output" : seen[0][i] >= 100000 ? "residual" : "input",
                       seen[0][i] % 100000, seen[1][i] % 100000));
    end
    $display("repeatable: %0d transfers of a %0dx%0d layer at the same clk edges after two core resets, the last at edge %0d",
             seen[0].size(), sample.width, sample.height, seen[0][$] % 100000);
  endtask

  // core reset alone
  task automatic test_reset_core();
    ire_layer next;
    ire_layer probe;
    bit [64:0] beats[$];
    bit error;
    int span;
    power_on();
    next = new_layer(8, 3, 1'b1);
    plan_weights(next);
    load();
    set_irq_enable(1'b1);

    // in mid-traffic, at minimum length, a read in reset and a weight beat as it ends
    in_gap = 20;
    res_gap = 20;
    out_ready_pct = 70;
    configure(next);
    start_layer(next);
    wait_outputs(4000, rng.range(2, 10));
    off_clk_edge();
    assert_core_reset();
    fork
      begin
        bit busy;
        bit core_reset;
        repeat (3) @(posedge pclk);
        read_status(busy, core_reset);
        if (pclk_edges_since(core_change_time) >= 5 && rst_n == 1'b0 && !core_reset) fail("STATUS.CORE_RESET is low in core reset");
      end
      #(32 * clk_period);
    join
    release_core_reset();
    offer_weight_now({1'b0, ire_model::header(2, 8'h02, 6)});
    beats.push_back({1'b1, plan.word_of(2, 1, 6) ^ 64'h0000_0000_0003_0000});
    send(beats);
    fork
      check_first_weight();
      begin
        bit busy;
        bit core_reset;
        read_status(busy, core_reset);
      end
    join
    clk_cycles(150);
    expect_status(1'b0, 1'b0);
    read_expect(IRQ_STATUS, 32'h0);
    read_expect(WIDTH, 32'(next.width));
    read_expect(HEIGHT, 32'(next.height));
    read_expect(ZERO_POINT, {16'd0, 8'(next.zo), 8'(next.zr)});
    read_expect(RELU6, {16'd0, 8'(next.cd), 8'(next.ce)});
    read_expect(IRQ_ENABLE, 32'h1);
    in_gap = 0;
    res_gap = 0;
    out_ready_pct = 100;
    next = same_config(next);
    start_layer(next);
    finish_layer();

    // an open packet abandoned by the reset keeps its written words
    beats.delete();
    beats.push_back({1'b0, ire_model::header(3, 8'h10, 2)});
    for (int e = 2; e < 5; e++) beats.push_back({1'b0, 18'd0, ire_model::param_word(rng.range(-3000, 3000), rng.range(3000, 9000), 18)});
    send(beats);
    wait_weights();

    // a start during core reset is refused
    off_clk_edge();
    assert_core_reset();
    repeat (5) @(posedge pclk);
    expect_status(1'b0, 1'b1);
    write_refused(CTRL, 32'h1);
    expect_status(1'b0, 1'b1);
    off_clk_edge();
    release_core_reset();
    clk_cycles(150);
    expect_status(1'b0, 1'b0);
    beats.delete();
    beats.push_back({1'b0, ire_model::header(3, 8'h10, 20)});
    beats.push_back({1'b1, 18'd0, ire_model::param_word(rng.range(-3000, 3000), rng.range(3000, 9000), 18)});
    send(beats);
    wait_weights();
    next = same_config(next);
    start_layer(next);
    finish_layer();

    // a reset in each clk cycle of the start handshake
    probe = new_layer(2, 1, 1'b0);
    configure(probe);
    measure_handshake(probe, span);
    gate_on_start = 1'b1;
    for (int k = 0; k <= span + 24; k++) begin
      realtime written;
      probe = same_config(probe);
      start_layer(probe);
      written = $realtime;
      #(k * clk_period + clk_period * real'(rng.range(10, 90)) / 100.0);
      assert_core_reset();
      #(32 * clk_period);
      release_core_reset();
      offer_weight_now({1'b1, ire_model::header(5, 8'hFF, 0)});
      check_first_weight();
      clk_cycles(60);
      expect_status(1'b0, 1'b0);
      if (!layer_done) read_expect(IRQ_STATUS, 32'h0);
      else clear_done();
      set_layer(null);
    end
    gate_on_start = 1'b0;
    check_repeatable(same_config(next));
    check_repeatable(new_layer(2, 4, 1'b0));
    check_repeatable(new_layer(16, 2, 1'b0));
    next = same_config(next);
    configure(next);
    start_layer(next);
    finish_layer();
  endtask

  // apb reset alone
  task automatic test_reset_apb();
    ire_layer next;
    ire_layer probe;
    int span;
    int ran;
    int cancelled;
    real latest_cancelled;
    real earliest_ran;
    power_on();
    next = new_layer(8, 3, 1'b1);
    plan_weights(next);
    load();

    // mid-layer, with a transfer held in its access phase across the release
    set_irq_enable(1'b1);
    configure(next);
    start_layer(next);
    wait_outputs(4000, rng.range(2, 8));
    off_pclk_edge();
    assert_apb_reset();
    fork
      begin
        bit [31:0] data;
        bit error;
        repeat (2) @(posedge pclk);
        apb_read(STATUS, data, error);
        if (pclk_edges_since(apb_rise_time) != 3)
          fail($sformatf("an APB transfer held across the release of presetn completes at pclk edge %0d after it, expected 3",
                         pclk_edges_since(apb_rise_time)));
        if (error || data[0] !== 1'b1)
          fail($sformatf("STATUS reads 0x%08x pslverr %b in the first transfer after an APB reset, with %0d of %0d output beats of an acknowledged layer sent",
                         data, error, out_count, layer.pixels()));
      end
      begin
        #(4 * PCLK_PERIOD);
        release_apb_reset();
      end
    join
    irq_expect = 0;
    irq_deadline = cycle + 6;
    expect_defaults();
    expect_status(1'b1, 1'b0);
    write_refused(WIDTH, 32'd5);
    write_refused(CTRL, 32'h1);
    read_expect(WIDTH, 32'h0);
    finish_layer(1'b0);

    // mid-layer, with a transfer offered as presetn rises
    next = same_config(next);
    configure(next);
    set_irq_enable(1'b1);
    start_layer(next);
    wait_outputs(4000, rng.range(1, 12));
    off_pclk_edge();
    assert_apb_reset();
    #(4 * PCLK_PERIOD);
    release_apb_reset();
    check_first_apb();
    irq_expect = 0;
    irq_deadline = cycle + 6;
    finish_layer(1'b0);
    expect_defaults();

    // a reset in each clk cycle of the start handshake: the layer runs on its sampled values or not at all
    probe = new_layer(2, 1, 1'b0);
    measure_handshake(probe, span);
    gate_on_start = 1'b1;
    ran = 0;
    cancelled = 0;
    latest_cancelled = 0.0;
    earliest_ran = 1.0e6;
    for (int k = 0; k <= span + 24 + 7; k++) begin
      realtime raised;
      realtime latest;
      probe = new_layer(2, 1, 1'b0);
      configure(probe);
      start_layer(probe);
      raised = apb_done_time;
      latest = sixth_clk_edge(raised);
      if (k <= span + 24) #(k * clk_period + clk_period * real'(rng.range(10, 90)) / 100.0);
      else #(raised + (4.2 + 0.3 * (k - span - 25)) * clk_period - $realtime);
      assert_apb_reset();
      #(4 * PCLK_PERIOD);
      release_apb_reset();
      check_first_apb();
      irq_expect = 0;
      irq_deadline = cycle + 6;
      wait_idle();
      clk_cycles(60);
      if (layer_started) begin
        if (!layer_done) fail("a layer acknowledged before the APB reset did not finish");
        if (apb_fall_time < latest - 0.001)
          fail($sformatf("a START ran although presetn fell %0.3f ns after the request rose, before the sixth clk edge at %0.3f ns, where the core can acknowledge at the earliest",
                         apb_fall_time - raised, latest - raised));
        earliest_ran = apb_fall_time - raised < earliest_ran ? apb_fall_time - raised : earliest_ran;
        ran++;
      end else begin
        if (in_count != 0 || res_count != 0 || out_count != 0) fail("bench: beats moved without a layer");
        latest_cancelled = apb_fall_time - raised > latest_cancelled ? apb_fall_time - raised : latest_cancelled;
        cancelled++;
      end
      read_expect(IRQ_STATUS, 32'h0);
      read_expect(WIDTH, 32'h0);
      in_queue.delete();
      res_queue.delete();
      set_layer(null);
    end
    gate_on_start = 1'b0;
    $display("apb reset sweep: %0d layers ran on their sampled values, %0d starts were cancelled; presetn fell %0.2f clk cycles after the request at the latest cancel, %0.2f at the earliest run",
             ran, cancelled, latest_cancelled / clk_period, earliest_ran / clk_period);
    next = same_config(next);
    configure(next);
    start_layer(next);
    finish_layer();
  endtask

  // both resets, in either order and overlapping
  task automatic both_resets(int order);
    realtime core_at;
    realtime apb_at;
    core_at = 0.0;
    apb_at = order == 0 ? 0.3 : order == 1 ? real'(rng.range(1, 25)) : 0.0;
    if (order == 2) core_at = real'(rng.range(1, 15));
    fork
      begin
        #(core_at);
        assert_core_reset();
        #(32 * clk_period);
        release_core_reset();
        offer_weight_now({1'b1, ire_model::header(6, 8'hFF, 0)});
        check_first_weight();
      end
      begin
        #(apb_at);
        assert_apb_reset();
        #(4 * PCLK_PERIOD);
        release_apb_reset();
        check_first_apb();
      end
    join
    irq_expect = 0;
    irq_deadline = cycle + 6;
  endtask

  task automatic test_reset_both();
    ire_layer next;
    ire_layer probe;
    int span;
    power_on();
    next = new_layer(6, 3, 1'b1);
    plan_weights(next);
    load();

    // in mid-traffic, in three orders
    for (int order = 0; order < 3; order++) begin
      next = same_config(next);
      configure(next);
      set_irq_enable(1'b1);
      out_ready_pct = 60;
      start_layer(next);
      wait_outputs(4000, rng.range(1, 8));
      off_clk_edge();
      both_resets(order);
      out_ready_pct = 100;
      clk_cycles(100);
      expect_status(1'b0, 1'b0);
      expect_defaults();
      set_layer(null);
      load();
    end

    // a reset in each clk cycle of the start handshake: no layer starts
    probe = new_layer(2, 1, 1'b0);
    configure(probe);
    measure_handshake(probe, span);
    gate_on_start = 1'b1;
    for (int k = 0; k <= span + 24; k++) begin
      probe = new_layer(2, 1, 1'b0);
      configure(probe);
      start_layer(probe);
      #(k * clk_period + clk_period * real'(rng.range(10, 90)) / 100.0);
      both_resets(0);
      clk_cycles(60);
      expect_status(1'b0, 1'b0);
      read_expect(IRQ_STATUS, 32'h0);
      read_expect(WIDTH, 32'h0);
      set_layer(null);
    end
    gate_on_start = 1'b0;
    load();
    next = same_config(next);
    configure(next);
    start_layer(next);
    finish_layer();
  endtask

  initial begin : main
    realtime limit;
    // the design's assertions judge a state that reset has set up, so they
    // stay off until the first reset has reached every register
    $assertoff;
    wait (clocks_ready);
    limit = test_name == "limits" ? 900000.0 : 60000.0;
    fork
      begin
        #(limit);
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, limit));
      end
    join_none
    case (test_name)
      "workload": test_workload();
      "independent": test_independent();
      "stall": test_stall();
      "shapes": test_shapes();
      "weights": test_weights();
      "apb": test_apb();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "limits": test_limits();
      "bank_wait": test_bank_wait();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    clk_cycles(20);
    $display("lockstep: %0d cycles with psum_valid high in all eight partitions", lockstep_beats);
    $display("test %s, seed %0d: %0d clk cycles, %0.0f ns", test_name, seed, cycle, $realtime);
    $display("BENCH PASS");
    $finish;
  end

endmodule
