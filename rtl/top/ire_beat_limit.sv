module ire_beat_limit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        layer_start,
  input  logic        layer_running,
  input  logic [18:0] total_beats,
  input  logic        push,
  output logic        accept_more
);

  logic [18:0] remaining;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= 19'd0;
    end else if (layer_start) begin
      remaining <= total_beats;
    end else if (push) begin
      remaining <= remaining - 19'd1;
    end
  end

  assign accept_more = layer_running & (remaining != 19'd0) & ~(push & (remaining == 19'd1));

endmodule
