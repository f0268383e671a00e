module ire_out_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         layer_start,
  input  logic [6:0]   width,
  input  logic         result_valid,
  input  logic [2:0]   result_index,
  input  logic [15:0]  result_data,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_last,
  input  logic         out_ready,
  output logic         output_taken
);

  logic [1:0][127:0] entry;
  logic [1:0]   entry_last;
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   count;
  logic         commit;
  logic         load;
  logic [6:0]   column;
  logic         row_end;

  // pixel assembly in place, two channels a beat
  assign commit = result_valid & (result_index == 3'd7);
  assign row_end = column == (width - 7'd1);

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int index = 0; index < 8; index++) begin
        if (result_valid && (write_pointer == 1'(slot)) && (result_index == 3'(index))) begin
          entry[slot][16*index +: 16] <= result_data;
        end
      end
    end
    if (commit) begin
      entry_last[write_pointer] <= row_end;
    end
  end

  // port register
  // out_ready reaches only the load enables, so it stays at the port
  assign load = (count != 2'd0) & (~out_valid | out_ready);

  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= entry[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= 2'd0;
      column        <= 7'd0;
      out_valid     <= 1'b0;
      out_last      <= 1'b0;
      output_taken  <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ commit;
      read_pointer  <= read_pointer ^ load;
      count         <= count + {1'b0, commit} - {1'b0, load};
      if (layer_start) begin
        column <= 7'd0;
      end else if (commit) begin
        column <= row_end ? 7'd0 : column + 7'd1;
      end
      if (load) begin
        out_valid <= 1'b1;
        out_last  <= entry_last[read_pointer];
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
      output_taken <= out_valid & out_ready;
    end
  end

  no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(commit & (count == 2'd2) & ~load));

endmodule
