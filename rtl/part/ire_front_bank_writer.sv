module ire_front_bank_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         layer_load,
  input  logic [6:0]   width,
  input  logic         write_slot,
  input  logic         pixel_valid,
  input  logic [15:0]  pixel_bitmap,
  input  logic [127:0] pixel_values,
  output logic         pixel_done,
  output logic         write_enable,
  output logic [1:0]   write_bank,
  output logic [7:0]   write_address,
  output logic [63:0]  write_data,
  output logic [11:0]  written_row,
  output logic [6:0]   written_column
);

  logic [1:0] word;

  // bank word layout: bitmap and values 0 to 5, values 6 to 13, values 14 and 15
  always_comb begin
    write_enable = pixel_valid && write_slot;
    write_bank   = written_row[1:0];
    case (word)
      2'd0:    write_data = {pixel_values[47:0], pixel_bitmap};
      2'd1:    write_data = pixel_values[111:48];
      default: write_data = {48'd0, pixel_values[127:112]};
    endcase
    pixel_done = write_enable && word == 2'd2;
  end

  // pixels arrive in raster order, so the position of the next one names its bank and slot
  always_ff @(posedge clk) begin
    if (!rst_n || layer_load) begin
      word           <= '0;
      write_address  <= '0;
      written_row    <= '0;
      written_column <= '0;
    end else if (write_enable) begin
      word          <= pixel_done ? 2'd0 : word + 1'b1;
      write_address <= write_address + 1'b1;
      if (pixel_done) begin
        if (written_column == width - 1'b1) begin
          written_column <= '0;
          written_row    <= written_row + 1'b1;
          write_address  <= '0;
        end else begin
          written_column <= written_column + 1'b1;
        end
      end
    end
  end

endmodule
