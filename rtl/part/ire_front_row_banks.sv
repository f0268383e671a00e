module ire_front_row_banks (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_enable,
  input  logic [1:0]  write_bank,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [2:0]  read_rows,
  input  logic [1:0]  read_base,
  input  logic [7:0]  read_address,
  output logic [63:0] row_data [3]
);

  logic [3:0]  bank_read;
  logic [3:0]  bank_write;
  logic [63:0] bank_data [4];
  logic [1:0]  base_delayed;

  // logical row t of the window lives in bank (base + t) mod 4
  always_comb begin
    bank_read = '0;
    for (int row = 0; row < 3; row++) begin
      if (read_rows[row]) begin
        bank_read[2'(read_base + 2'(row))] = 1'b1;
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      bank_write[bank] = write_enable && write_bank == 2'(bank);
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    ire_sram_256x64 u_bank (
      .clk        (clk),
      .enable     (bank_write[bank] || bank_read[bank]),
      .write      (bank_write[bank]),
      .address    (bank_write[bank] ? write_address : read_address),
      .write_data (write_data),
      .read_data  (bank_data[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_delayed <= '0;
    end else begin
      base_delayed <= read_base;
    end
  end

  // rotation
  always_comb begin
    for (int row = 0; row < 3; row++) begin
      row_data[row] = bank_data[2'(base_delayed + 2'(row))];
    end
  end

  // the slot schedule keeps reads and writes in separate cycles
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(write_enable && |read_rows));

endmodule
