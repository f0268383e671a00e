`timescale 1ns/1ps

module ire_top_fourstate_tb;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;

  logic [127:0] s_axis_in_tdata = '0;
  logic         s_axis_in_tvalid = 1'b0;
  logic         s_axis_in_tlast = 1'b0;
  logic         s_axis_in_tready;
  logic [127:0] s_axis_res_tdata = '0;
  logic         s_axis_res_tvalid = 1'b0;
  logic         s_axis_res_tlast = 1'b0;
  logic         s_axis_res_tready;
  logic [63:0]  s_axis_wgt_tdata = '0;
  logic         s_axis_wgt_tvalid = 1'b0;
  logic         s_axis_wgt_tlast = 1'b0;
  logic         s_axis_wgt_tready;
  logic [127:0] m_axis_out_tdata;
  logic         m_axis_out_tvalid;
  logic         m_axis_out_tlast;
  logic         m_axis_out_tready = 1'b1;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  always #0.4705 clk = ~clk;
  always #2.5 pclk = ~pclk;

  ire_top dut (.*);

  // control outputs, each of which must be known once both resets have acted
  logic [22:0] controls;
  assign controls = {s_axis_in_tready, s_axis_res_tready, s_axis_wgt_tready, m_axis_out_tvalid, m_axis_out_tlast,
                     apb_pready, apb_pslverr, irq, scan_out};

  int unsigned unknown_cycles = 0;

  initial begin
    repeat (40) @(posedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (16) @(posedge pclk);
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
