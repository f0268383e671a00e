`timescale 1ns/1ps

module ire_part_fourstate_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [2:0]   part_id = 3'd5;
  logic         bcast_valid = 1'b0;
  logic [1:0]   bcast_kind = '0;
  logic [127:0] bcast_data = '0;
  logic         psum_valid;
  logic [47:0]  psum_data;
  logic         part_ready;
  logic         psum_ready;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  always #0.4705 clk = ~clk;

  ire_part dut (.*);

  logic [10:0] controls;
  assign controls = {psum_valid, part_ready, psum_ready, scan_out};

  int unsigned unknown_cycles = 0;

  initial begin
    repeat (32) @(posedge clk);
    rst_n = 1'b1;
    repeat (200) begin
      @(negedge clk);
      if ($isunknown(controls)) begin
        unknown_cycles++;
        $display("unknown control output at %0t: %b", $time, controls);
      end
    end
    if (unknown_cycles != 0) begin
      $error("%0d cycles with an unknown control output after reset", unknown_cycles);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
