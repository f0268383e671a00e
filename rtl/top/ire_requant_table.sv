module ire_requant_table (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [15:0] write_select,
  input  logic [45:0] write_data,
  input  logic [2:0]  read_pair,
  output logic [45:0] read_even,
  output logic [45:0] read_odd
);

  // weight memories keep their contents through either reset
  // each word loads on a gated clock of its own
  /* verilator lint_off MULTIDRIVEN */
  logic [15:0][45:0] entry;
  /* verilator lint_on MULTIDRIVEN */

  // the gates take no reset, because an entry that loaded during a reset
  // would lose its weights
  for (genvar address = 0; address < 16; address++) begin : gen_entry
    logic gclk_entry;

    ire_clock_gate u_gate_entry (
      .clk     (clk),
      .enable  (write_select[address]),
      .rst_n   (1'b1),
      .scan_en (scan_en),
      .gclk    (gclk_entry)
    );

    always_ff @(posedge gclk_entry) begin
      entry[address] <= write_data;
    end
  end

  assign read_even = entry[{read_pair, 1'b0}];
  assign read_odd = entry[{read_pair, 1'b1}];

endmodule
