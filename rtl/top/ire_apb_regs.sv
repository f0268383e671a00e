module ire_apb_regs (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        rst_n,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        start_acknowledge,
  output logic        start_request,
  output logic [6:0]  width,
  output logic [11:0] height,
  output logic [15:0] zero_point,
  output logic [15:0] relu6,
  output logic        irq_level
);

  localparam logic [9:0] ADDR_ID         = 10'h000;
  localparam logic [9:0] ADDR_HWCFG      = 10'h001;
  localparam logic [9:0] ADDR_CTRL       = 10'h002;
  localparam logic [9:0] ADDR_STATUS     = 10'h003;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h004;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h005;
  localparam logic [9:0] ADDR_WIDTH      = 10'h008;
  localparam logic [9:0] ADDR_HEIGHT     = 10'h009;
  localparam logic [9:0] ADDR_ZERO_POINT = 10'h00A;
  localparam logic [9:0] ADDR_RELU6      = 10'h00B;

  localparam logic [31:0] ID_VALUE    = 32'h4952_4501;
  localparam logic [31:0] HWCFG_VALUE = 32'h0005_0848;

  logic       acknowledge_sync;
  logic       core_running_sync;
  logic       core_running;
  logic       core_reset;
  logic       busy;
  logic       acknowledged;
  logic       done;
  logic       done_enable;
  logic       done_event;
  logic       done_next;
  logic       done_enable_next;
  logic [9:0] word;
  logic       setup_phase;
  logic       access_write;
  logic       write_allowed;
  logic       mapped;
  logic       refused;
  logic       start_bad;
  logic [31:0] read_value;
  logic       start_write;

  // crossings from the core
  // Neither synchronizer has a reset, so both change only at pclk edges and
  // BUSY stays true through a reset of pclk alone. A core reset drops the
  // acknowledge at a clk edge after rst_n falls, and the acknowledge takes
  // one stage more than rst_n, so CORE_RESET rises no later than the
  // acknowledge falls and a reset never looks like a layer's end.
  ire_sync #(
    .STAGES (3)
  ) u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in (start_acknowledge),
    .sync_out (acknowledge_sync)
  );

  ire_sync u_core_state_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in (rst_n),
    .sync_out (core_running_sync)
  );

  // test mode shows the core reset pin itself, as it bypasses the reset synchronizers
  assign core_running = test_mode ? rst_n : core_running_sync;
  assign core_reset = ~core_running;
  assign busy = start_request | acknowledge_sync;

  // address decode
  assign word = apb_paddr[11:2];
  assign setup_phase = apb_psel & ~apb_penable;
  assign apb_pready = apb_rst_n;

  always_comb begin
    mapped = 1'b1;
    read_value = 32'd0;
    case (word)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_HWCFG:      read_value = HWCFG_VALUE;
      ADDR_CTRL:       read_value = 32'd0;
      ADDR_STATUS:     read_value = {30'd0, core_reset, busy};
      ADDR_IRQ_STATUS: read_value = {31'd0, done};
      ADDR_IRQ_ENABLE: read_value = {31'd0, done_enable};
      ADDR_WIDTH:      read_value = {25'd0, width};
      ADDR_HEIGHT:     read_value = {20'd0, height};
      ADDR_ZERO_POINT: read_value = {16'd0, zero_point};
      ADDR_RELU6:      read_value = {16'd0, relu6};
      default:         mapped = 1'b0;
    endcase
  end

  assign start_bad = busy | core_reset | (width == 7'd0) | (width > 7'd80) | (height == 12'd0);

  always_comb begin
    refused = ~mapped;
    if (apb_pwrite) begin
      case (word)
        ADDR_CTRL:       refused = apb_pwdata[0] & start_bad;
        ADDR_WIDTH,
        ADDR_HEIGHT,
        ADDR_ZERO_POINT,
        ADDR_RELU6:      refused = busy;
        default:         refused = ~mapped;
      endcase
    end
  end

  // response, decided in the setup phase
  // pready rises with the synchronized reset, so a setup phase in the last
  // reset cycles must still load its response, and the reset must not clear
  // it while that transfer waits in its access phase
  always_ff @(posedge pclk) begin
    if (setup_phase) begin
      apb_prdata    <= apb_pwrite ? 32'd0 : read_value;
      apb_pslverr   <= refused;
      write_allowed <= apb_pwrite & ~refused;
    end else if (!apb_rst_n && !apb_psel) begin
      apb_prdata    <= 32'd0;
      apb_pslverr   <= 1'b0;
      write_allowed <= 1'b0;
    end
  end

  // writes, taken at the end of the access phase
  // the configuration resets a pclk cycle after the request has fallen, so
  // that the core, whose sample waits for the request through its
  // synchronizer, cannot sample a word while it resets
  assign access_write = apb_psel & apb_penable & apb_pready & write_allowed;
  assign start_write = access_write & (word == ADDR_CTRL) & apb_pwdata[0];

  always_ff @(posedge pclk) begin
    if (!apb_rst_n && !start_request) begin
      width      <= 7'd0;
      height     <= 12'd0;
      zero_point <= 16'd0;
      relu6      <= 16'hFFFF;
    end else if (access_write) begin
      case (word)
        ADDR_WIDTH:      width <= apb_pwdata[6:0];
        ADDR_HEIGHT:     height <= apb_pwdata[11:0];
        ADDR_ZERO_POINT: zero_point <= apb_pwdata[15:0];
        ADDR_RELU6:      relu6 <= apb_pwdata[15:0];
        default:         ;
      endcase
    end
  end

  // start request and completion
  assign done_event = acknowledged & ~acknowledge_sync & ~core_reset;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      start_request <= 1'b0;
      acknowledged  <= 1'b0;
    end else begin
      start_request <= ~core_reset & ~acknowledge_sync & (start_request | start_write);
      acknowledged  <= ~core_reset & acknowledge_sync & (acknowledged | start_request);
    end
  end

  // interrupt
  // irq_level is computed from the next values of both bits, so it changes
  // on the same edge as they do and feeds the synchronizer from one register
  always_comb begin
    done_next = done;
    if (access_write & (word == ADDR_IRQ_STATUS) & apb_pwdata[0]) begin
      done_next = 1'b0;
    end
    if (done_event) begin
      done_next = 1'b1;
    end
    done_enable_next = done_enable;
    if (access_write & (word == ADDR_IRQ_ENABLE)) begin
      done_enable_next = apb_pwdata[0];
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      done        <= 1'b0;
      done_enable <= 1'b0;
      irq_level   <= 1'b0;
    end else begin
      done        <= done_next;
      done_enable <= done_enable_next;
      irq_level   <= done_next & done_enable_next;
    end
  end

endmodule
