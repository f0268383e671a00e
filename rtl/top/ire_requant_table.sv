module ire_requant_table (
  input  logic        clk,
  input  logic        write,
  input  logic [3:0]  write_address,
  input  logic [45:0] write_data,
  input  logic [2:0]  read_pair,
  output logic [45:0] read_even,
  output logic [45:0] read_odd
);

  // weight memories keep their contents through either reset
  logic [45:0] entry [16];

  always_ff @(posedge clk) begin
    if (write) begin
      entry[write_address] <= write_data;
    end
  end

  assign read_even = entry[{read_pair, 1'b0}];
  assign read_odd = entry[{read_pair, 1'b1}];

endmodule
