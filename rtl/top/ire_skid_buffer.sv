module ire_skid_buffer #(
  parameter int unsigned WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en = 1'b0,
  input  logic             port_valid,
  input  logic [WIDTH-1:0] port_data,
  output logic             port_ready,
  output logic             push,
  input  logic             accept_more,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop,
  output logic [1:0]       count
);

  // each word loads on a gated clock of its own
  /* verilator lint_off MULTIDRIVEN */
  logic [1:0][WIDTH-1:0] entry;
  /* verilator lint_on MULTIDRIVEN */
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count_next;

  assign push = port_valid & port_ready;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // port registers
  // a high ready means the slot at the write pointer is free, so it loads on
  // ready alone and port_valid reaches only the pointers, not every data bit.
  // The entries have no reset, so their gates take none and stay shut through
  // a reset as the hold multiplexer did.
  for (genvar slot = 0; slot < 2; slot++) begin : gen_entry
    logic gclk_entry;

    ire_clock_gate u_gate_entry (
      .clk     (clk),
      .enable  (port_ready & (write_pointer == 1'(slot))),
      .rst_n   (1'b1),
      .scan_en (scan_en),
      .gclk    (gclk_entry)
    );

    always_ff @(posedge gclk_entry) begin
      entry[slot] <= port_data;
    end
  end

  // the ready output is a register, so it must already exclude the beat that may arrive with it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready    <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= 2'd0;
    end else begin
      port_ready    <= accept_more & (count_next != 2'd2);
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ pop;
      count         <= count_next;
    end
  end

  assign head_valid = count != 2'd0;
  assign head_data = entry[read_pointer];

endmodule
