module ire_dw_queue #(
  parameter int unsigned DEPTH = 4,
  parameter int unsigned WIDTH = 144
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             push_valid,
  output logic             push_ready,
  input  logic [WIDTH-1:0] push_data,
  output logic             pop_valid,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data
);

  localparam int unsigned POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int unsigned COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(DEPTH);

  /* verilator lint_off MULTIDRIVEN */
  logic [DEPTH-1:0][WIDTH-1:0] entries;
  /* verilator lint_on MULTIDRIVEN */
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_next;
  logic                    push;
  logic                    pull;
  logic                    gclk_entry [DEPTH];

  assign push = push_valid & push_ready;
  assign pull = pop & pop_valid;
  assign pop_data = entries[read_pointer];

  // pointers and fill
  always_comb begin
    if (push && !pull) begin
      count_next = count + 1'b1;
    end else if (pull && !push) begin
      count_next = count - 1'b1;
    end else begin
      count_next = count;
    end
  end

  // push_ready and pop_valid are registered from the next count, because they reach the
  // entry gates and, through the depthwise array's shift, the window's gates
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      push_ready <= 1'b1;
      pop_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (pull) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      count <= count_next;
      push_ready <= count_next != FULL_COUNT;
      pop_valid <= count_next != '0;
    end
  end

  // entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gates
    ire_clock_gate u_gate_entry (
      .clk     (clk),
      .enable  (push && write_pointer == POINTER_BITS'(entry)),
      .rst_n   (1'b1),
      .scan_en (scan_en),
      .gclk    (gclk_entry[entry])
    );

    always_ff @(posedge gclk_entry[entry]) begin
      entries[entry] <= push_data;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push_ready == (count != FULL_COUNT) && pop_valid == (count != '0));

endmodule
