module ire_front_sparse_encoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [3:0]   in_channel,
  input  logic [7:0]   in_value,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [15:0]  out_bitmap,
  output logic [127:0] out_values
);

  logic [15:0]  bitmap;
  logic [127:0] packed_values;
  logic [3:0]   count;
  logic [3:0]   position;
  logic         nonzero;
  logic         complete;
  logic         move;
  logic         gclk_bitmap;
  logic         gclk_output;

  // channels arrive in order, so each nonzero goes straight to its packed place
  always_comb begin
    nonzero  = |in_value;
    position = (in_channel == 4'd0) ? 4'd0 : count;
  end

  ire_clock_gate u_gate_bitmap (
    .clk     (clk),
    .enable  (in_valid),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .gclk    (gclk_bitmap)
  );

  always_ff @(posedge gclk_bitmap) begin
    bitmap[in_channel] <= nonzero;
    count              <= position + 4'(nonzero);
  end

  // each value byte loads under its own condition, under the 16 bits a gate needs
  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int slot = 0; slot < 16; slot++) begin
        if (nonzero && position == 4'(slot)) begin
          packed_values[8*slot +: 8] <= in_value;
        end else if (in_channel == 4'd0) begin
          packed_values[8*slot +: 8] <= 8'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= 1'b0;
    end else if (in_valid && in_channel == 4'd15) begin
      complete <= 1'b1;
    end else if (move) begin
      complete <= 1'b0;
    end
  end

  assign move = complete && (!out_valid || out_ready);

  ire_clock_gate u_gate_output (
    .clk     (clk),
    .enable  (move),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .gclk    (gclk_output)
  );

  always_ff @(posedge gclk_output) begin
    out_bitmap <= bitmap;
    out_values <= packed_values;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (move) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  // a new pixel must not start while the last one waits for the output register
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (complete && !move) |-> !in_valid);

endmodule
