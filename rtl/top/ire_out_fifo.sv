module ire_out_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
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

  // each word loads on a gated clock of its own
  /* verilator lint_off MULTIDRIVEN */
  logic [1:0][127:0] entry;
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0]   entry_last;
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   count;
  logic         commit;
  logic         load;
  logic [6:0]   column;
  logic         row_end;
  logic         gclk_out_data;

  // pixel assembly in place, two channels a beat
  assign commit = result_valid & (result_index == 3'd7);
  assign row_end = column == (width - 7'd1);

  // one gate a beat; the words, the port register and their gates take no
  // reset, so they hold through one as before
  for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
    for (genvar index = 0; index < 8; index++) begin : gen_word
      logic gclk_entry;

      ire_clock_gate u_gate_entry (
        .clk     (clk),
        .enable  (result_valid & (write_pointer == 1'(slot)) & (result_index == 3'(index))),
        .rst_n   (1'b1),
        .scan_en (scan_en),
        .gclk    (gclk_entry)
      );

      always_ff @(posedge gclk_entry) begin
        entry[slot][16*index +: 16] <= result_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      entry_last[write_pointer] <= row_end;
    end
  end

  // port register
  // out_ready reaches only the load enables and this gate, through two gates,
  // so it stays at the port
  assign load = (count != 2'd0) & (~out_valid | out_ready);

  ire_clock_gate u_gate_out_data (
    .clk     (clk),
    .enable  (load),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .gclk    (gclk_out_data)
  );

  always_ff @(posedge gclk_out_data) begin
    out_data <= entry[read_pointer];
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
