module ire_top (
  input  logic [127:0] s_axis_in_tdata,
  input  logic         s_axis_in_tvalid,
  output logic         s_axis_in_tready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         s_axis_in_tlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [127:0] s_axis_res_tdata,
  input  logic         s_axis_res_tvalid,
  output logic         s_axis_res_tready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         s_axis_res_tlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]  s_axis_wgt_tdata,
  input  logic         s_axis_wgt_tvalid,
  output logic         s_axis_wgt_tready,
  input  logic         s_axis_wgt_tlast,
  output logic [127:0] m_axis_out_tdata,
  output logic         m_axis_out_tvalid,
  input  logic         m_axis_out_tready,
  output logic         m_axis_out_tlast,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out
);

  // the output FIFO holds two pixels and the port register a third
  localparam logic [1:0] OUTPUT_CREDITS = 2'd3;

  logic         core_rst_n;
  logic         apb_rst_n;
  logic         west_rst_n;
  logic         east_rst_n;

  logic         start_request;
  logic         start_acknowledge;
  logic [6:0]   apb_width;
  logic [11:0]  apb_height;
  logic [15:0]  apb_zero_point;
  logic [15:0]  apb_relu6;
  logic         irq_level;

  logic         start_pending;
  logic         weights_idle;
  logic         weights_quiet;
  logic         layer_start;
  logic         layer_running;
  logic         layer_done;
  logic [6:0]   width;
  logic [11:0]  height;
  logic [7:0]   expansion_clamp;
  logic [7:0]   depthwise_clamp;
  logic [8:0]   zero_offset;
  logic [18:0]  total_pixels;

  logic         in_ready;
  logic         in_push;
  logic         in_accept_more;
  logic         pixel_valid;
  logic [127:0] pixel_data;
  logic         pixel_pop;

  logic         res_ready;
  logic         res_push;
  logic         res_accept_more;
  logic         residual_valid;
  logic [127:0] residual_data;
  logic         residual_pop;
  logic [1:0]   residual_count;

  logic         wgt_ready;
  logic         wgt_push;
  logic         wgt_accept_more;
  logic         wgt_head_valid;
  logic [64:0]  wgt_head_data;
  logic         wgt_pop;

  logic         weight_beat_valid;
  logic [127:0] weight_beat_data;
  logic [15:0]  table_select;
  logic [45:0]  table_data;

  logic         sequencer_valid;
  logic [1:0]   sequencer_kind;
  logic [127:0] sequencer_data;
  logic         output_taken;

  logic         root_rst_n;
  logic         root_valid;
  logic [1:0]   root_kind;
  logic [127:0] root_data;

  logic         part_rst_n [8];
  logic         bcast_valid [8];
  logic [1:0]   bcast_kind [8];
  logic [127:0] bcast_data [8];
  logic         psum_valid [8];
  logic [47:0]  psum_data [8];
  logic         part_ready [8];
  logic         psum_ready [8];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]   part_scan_out [8];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]   capture_psum_valid;
  logic [47:0]  capture_psum_data [8];
  logic [7:0]   capture_part_ready;
  logic [7:0]   capture_psum_ready;

  logic [2:0]   pair_beat_index;
  logic         sum_valid;
  logic [2:0]   sum_beat_index;
  logic [23:0]  sum_even;
  logic [23:0]  sum_odd;
  logic         result_valid;
  logic [2:0]   result_index;
  logic [15:0]  result_data;
  logic         out_valid;

  // resets
  ire_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  ire_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .sync_rst_n  (apb_rst_n)
  );

  // the port handshakes fall as soon as rst_n does, through reset
  // synchronizers of their own in the west and east strips
  ire_reset_sync u_west_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (west_rst_n)
  );

  ire_reset_sync u_east_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (east_rst_n)
  );

  // configuration and start
  ire_apb_regs u_apb_regs (
    .pclk              (pclk),
    .apb_rst_n         (apb_rst_n),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .start_acknowledge (start_acknowledge),
    .start_request     (start_request),
    .width             (apb_width),
    .height            (apb_height),
    .zero_point        (apb_zero_point),
    .relu6             (apb_relu6),
    .irq_level         (irq_level)
  );

  ire_layer_ctrl u_layer_ctrl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .presetn           (presetn),
    .start_request     (start_request),
    .apb_width         (apb_width),
    .apb_height        (apb_height),
    .apb_zero_point    (apb_zero_point),
    .apb_relu6         (apb_relu6),
    .weights_quiet     (weights_quiet),
    .layer_done        (layer_done),
    .start_acknowledge (start_acknowledge),
    .start_pending     (start_pending),
    .weights_idle      (weights_idle),
    .layer_start       (layer_start),
    .layer_running     (layer_running),
    .width             (width),
    .height            (height),
    .expansion_clamp   (expansion_clamp),
    .depthwise_clamp   (depthwise_clamp),
    .zero_offset       (zero_offset),
    .total_pixels      (total_pixels)
  );

  // interrupt, the third synchronizer stage is the output register
  ire_sync #(
    .STAGES (3)
  ) u_irq_sync (
    .clk      (clk),
    .rst_n    (presetn),
    .async_in (irq_level),
    .sync_out (irq)
  );

  // input pixels
  ire_skid_buffer #(
    .WIDTH (128)
  ) u_in_buffer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .port_valid  (s_axis_in_tvalid),
    .port_data   (s_axis_in_tdata),
    .port_ready  (in_ready),
    .push        (in_push),
    .accept_more (in_accept_more),
    .head_valid  (pixel_valid),
    .head_data   (pixel_data),
    .pop         (pixel_pop),
    /* verilator lint_off PINCONNECTEMPTY */
    .count       ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  ire_beat_limit u_in_limit (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .layer_start   (layer_start),
    .layer_running (layer_running),
    .total_beats   (total_pixels),
    .push          (in_push),
    .accept_more   (in_accept_more)
  );

  assign s_axis_in_tready = in_ready & west_rst_n;

  // residual pixels
  ire_skid_buffer #(
    .WIDTH (128)
  ) u_res_buffer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .port_valid  (s_axis_res_tvalid),
    .port_data   (s_axis_res_tdata),
    .port_ready  (res_ready),
    .push        (res_push),
    .accept_more (res_accept_more),
    .head_valid  (residual_valid),
    .head_data   (residual_data),
    .pop         (residual_pop),
    .count       (residual_count)
  );

  ire_beat_limit u_res_limit (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .layer_start   (layer_start),
    .layer_running (layer_running),
    .total_beats   (total_pixels),
    .push          (res_push),
    .accept_more   (res_accept_more)
  );

  assign s_axis_res_tready = res_ready & west_rst_n;

  residual_present : assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1) residual_pop |-> residual_valid);

  // weights
  ire_skid_buffer #(
    .WIDTH (65)
  ) u_wgt_buffer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .port_valid  (s_axis_wgt_tvalid),
    .port_data   ({s_axis_wgt_tlast, s_axis_wgt_tdata}),
    .port_ready  (wgt_ready),
    .push        (wgt_push),
    .accept_more (wgt_accept_more),
    .head_valid  (wgt_head_valid),
    .head_data   (wgt_head_data),
    .pop         (wgt_pop),
    /* verilator lint_off PINCONNECTEMPTY */
    .count       ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  ire_weight_loader u_weight_loader (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_push     (wgt_push),
    .port_last     (s_axis_wgt_tlast),
    .port_ready    (wgt_ready),
    .accept_more   (wgt_accept_more),
    .head_valid    (wgt_head_valid),
    .head_data     (wgt_head_data),
    .pop           (wgt_pop),
    .weights_idle  (weights_idle),
    .start_pending (start_pending),
    .weights_quiet (weights_quiet),
    .beat_valid    (weight_beat_valid),
    .beat_data     (weight_beat_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .table_write   (),
    .table_address (),
    /* verilator lint_on PINCONNECTEMPTY */
    .table_data    (table_data),
    .table_select  (table_select)
  );

  assign s_axis_wgt_tready = wgt_ready & west_rst_n;

  // sequencer and broadcast root
  ire_sequencer #(
    .PARTS          (8),
    .OUTPUT_CREDITS (OUTPUT_CREDITS)
  ) u_sequencer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .layer_start     (layer_start),
    .width           (width),
    .height          (height),
    .expansion_clamp (expansion_clamp),
    .depthwise_clamp (depthwise_clamp),
    .total_pixels    (total_pixels),
    .pixel_valid     (pixel_valid),
    .pixel_data      (pixel_data),
    .pixel_pop       (pixel_pop),
    .part_ready      (capture_part_ready),
    .psum_ready      (capture_psum_ready),
    .residual_count  (residual_count),
    .residual_pop    (residual_pop),
    .output_taken    (output_taken),
    .beat_valid      (sequencer_valid),
    .beat_kind       (sequencer_kind),
    .beat_data       (sequencer_data),
    .layer_done      (layer_done)
  );

  ire_bcast_root u_bcast_root (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .sequencer_valid (sequencer_valid),
    .sequencer_kind  (sequencer_kind),
    .sequencer_data  (sequencer_data),
    .weight_valid    (weight_beat_valid),
    .weight_data     (weight_beat_data),
    .root_rst_n      (root_rst_n),
    .root_valid      (root_valid),
    .root_kind       (root_kind),
    .root_data       (root_data)
  );

  // leaf registers, one copy beside each partition
  // synthesis must keep the eight copies apart, because each is placed next
  // to its own partition's pin field
  ire_leaf u_leaf0 (
    .clk                (clk),
    .scan_en            (scan_en),
    .root_rst_n         (root_rst_n),
    .root_valid         (root_valid),
    .root_kind          (root_kind),
    .root_data          (root_data),
    .part_rst_n         (part_rst_n[0]),
    .bcast_valid        (bcast_valid[0]),
    .bcast_kind         (bcast_kind[0]),
    .bcast_data         (bcast_data[0]),
    .psum_valid         (psum_valid[0]),
    .psum_data          (psum_data[0]),
    .part_ready         (part_ready[0]),
    .psum_ready         (psum_ready[0]),
    .capture_psum_valid (capture_psum_valid[0]),
    .capture_psum_data  (capture_psum_data[0]),
    .capture_part_ready (capture_part_ready[0]),
    .capture_psum_ready (capture_psum_ready[0])
  );

  ire_leaf u_leaf1 (
    .clk                (clk),
    .scan_en            (scan_en),
    .root_rst_n         (root_rst_n),
    .root_valid         (root_valid),
    .root_kind          (root_kind),
    .root_data          (root_data),
    .part_rst_n         (part_rst_n[1]),
    .bcast_valid        (bcast_valid[1]),
    .bcast_kind         (bcast_kind[1]),
    .bcast_data         (bcast_data[1]),
    .psum_valid         (psum_valid[1]),
    .psum_data          (psum_data[1]),
    .part_ready         (part_ready[1]),
    .psum_ready         (psum_ready[1]),
    .capture_psum_valid (capture_psum_valid[1]),
    .capture_psum_data  (capture_psum_data[1]),
    .capture_part_ready (capture_part_ready[1]),
    .capture_psum_ready (capture_psum_ready[1])
  );

  ire_leaf u_leaf2 (
    .clk                (clk),
    .scan_en            (scan_en),
    .root_rst_n         (root_rst_n),
    .root_valid         (root_valid),
    .root_kind          (root_kind),
    .root_data          (root_data),
    .part_rst_n         (part_rst_n[2]),
    .bcast_valid        (bcast_valid[2]),
    .bcast_kind         (bcast_kind[2]),
    .bcast_data         (bcast_data[2]),
    .psum_valid         (psum_valid[2]),
    .psum_data          (psum_data[2]),
    .part_ready         (part_ready[2]),
    .psum_ready         (psum_ready[2]),
    .capture_psum_valid (capture_psum_valid[2]),
    .capture_psum_data  (capture_psum_data[2]),
    .capture_part_ready (capture_part_ready[2]),
    .capture_psum_ready (capture_psum_ready[2])
  );

  ire_leaf u_leaf3 (
    .clk                (clk),
    .scan_en            (scan_en),
    .root_rst_n         (root_rst_n),
    .root_valid         (root_valid),
    .root_kind          (root_kind),
    .root_data          (root_data),
    .part_rst_n         (part_rst_n[3]),
    .bcast_valid        (bcast_valid[3]),
    .bcast_kind         (bcast_kind[3]),
    .bcast_data         (bcast_data[3]),
    .psum_valid         (psum_valid[3]),
    .psum_data          (psum_data[3]),
    .part_ready         (part_ready[3]),
    .psum_ready         (psum_ready[3]),
    .capture_psum_valid (capture_psum_valid[3]),
    .capture_psum_data  (capture_psum_data[3]),
    .capture_part_ready (capture_part_ready[3]),
    .capture_psum_ready (capture_psum_ready[3])
  );

  ire_leaf u_leaf4 (
    .clk                (clk),
    .scan_en            (scan_en),
    .root_rst_n         (root_rst_n),
    .root_valid         (root_valid),
    .root_kind          (root_kind),
    .root_data          (root_data),
    .part_rst_n         (part_rst_n[4]),
    .bcast_valid        (bcast_valid[4]),
    .bcast_kind         (bcast_kind[4]),
    .bcast_data         (bcast_data[4]),
    .psum_valid         (psum_valid[4]),
    .psum_data          (psum_data[4]),
    .part_ready         (part_ready[4]),
    .psum_ready         (psum_ready[4]),
    .capture_psum_valid (capture_psum_valid[4]),
    .capture_psum_data  (capture_psum_data[4]),
    .capture_part_ready (capture_part_ready[4]),
    .capture_psum_ready (capture_psum_ready[4])
  );

  ire_leaf u_leaf5 (
    .clk                (clk),
    .scan_en            (scan_en),
    .root_rst_n         (root_rst_n),
    .root_valid         (root_valid),
    .root_kind          (root_kind),
    .root_data          (root_data),
    .part_rst_n         (part_rst_n[5]),
    .bcast_valid        (bcast_valid[5]),
    .bcast_kind         (bcast_kind[5]),
    .bcast_data         (bcast_data[5]),
    .psum_valid         (psum_valid[5]),
    .psum_data          (psum_data[5]),
    .part_ready         (part_ready[5]),
    .psum_ready         (psum_ready[5]),
    .capture_psum_valid (capture_psum_valid[5]),
    .capture_psum_data  (capture_psum_data[5]),
    .capture_part_ready (capture_part_ready[5]),
    .capture_psum_ready (capture_psum_ready[5])
  );

  ire_leaf u_leaf6 (
    .clk                (clk),
    .scan_en            (scan_en),
    .root_rst_n         (root_rst_n),
    .root_valid         (root_valid),
    .root_kind          (root_kind),
    .root_data          (root_data),
    .part_rst_n         (part_rst_n[6]),
    .bcast_valid        (bcast_valid[6]),
    .bcast_kind         (bcast_kind[6]),
    .bcast_data         (bcast_data[6]),
    .psum_valid         (psum_valid[6]),
    .psum_data          (psum_data[6]),
    .part_ready         (part_ready[6]),
    .psum_ready         (psum_ready[6]),
    .capture_psum_valid (capture_psum_valid[6]),
    .capture_psum_data  (capture_psum_data[6]),
    .capture_part_ready (capture_part_ready[6]),
    .capture_psum_ready (capture_psum_ready[6])
  );

  ire_leaf u_leaf7 (
    .clk                (clk),
    .scan_en            (scan_en),
    .root_rst_n         (root_rst_n),
    .root_valid         (root_valid),
    .root_kind          (root_kind),
    .root_data          (root_data),
    .part_rst_n         (part_rst_n[7]),
    .bcast_valid        (bcast_valid[7]),
    .bcast_kind         (bcast_kind[7]),
    .bcast_data         (bcast_data[7]),
    .psum_valid         (psum_valid[7]),
    .psum_data          (psum_data[7]),
    .part_ready         (part_ready[7]),
    .psum_ready         (psum_ready[7]),
    .capture_psum_valid (capture_psum_valid[7]),
    .capture_psum_data  (capture_psum_data[7]),
    .capture_part_ready (capture_part_ready[7]),
    .capture_psum_ready (capture_psum_ready[7])
  );

  ire_part u_part0 (
    .clk         (clk),
    .rst_n       (part_rst_n[0]),
    .part_id     (3'd0),
    .bcast_valid (bcast_valid[0]),
    .bcast_kind  (bcast_kind[0]),
    .bcast_data  (bcast_data[0]),
    .psum_valid  (psum_valid[0]),
    .psum_data   (psum_data[0]),
    .part_ready  (part_ready[0]),
    .psum_ready  (psum_ready[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (8'd0),
    .scan_out    (part_scan_out[0])
  );

  ire_part u_part1 (
    .clk         (clk),
    .rst_n       (part_rst_n[1]),
    .part_id     (3'd1),
    .bcast_valid (bcast_valid[1]),
    .bcast_kind  (bcast_kind[1]),
    .bcast_data  (bcast_data[1]),
    .psum_valid  (psum_valid[1]),
    .psum_data   (psum_data[1]),
    .part_ready  (part_ready[1]),
    .psum_ready  (psum_ready[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (8'd0),
    .scan_out    (part_scan_out[1])
  );

  ire_part u_part2 (
    .clk         (clk),
    .rst_n       (part_rst_n[2]),
    .part_id     (3'd2),
    .bcast_valid (bcast_valid[2]),
    .bcast_kind  (bcast_kind[2]),
    .bcast_data  (bcast_data[2]),
    .psum_valid  (psum_valid[2]),
    .psum_data   (psum_data[2]),
    .part_ready  (part_ready[2]),
    .psum_ready  (psum_ready[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (8'd0),
    .scan_out    (part_scan_out[2])
  );

  ire_part u_part3 (
    .clk         (clk),
    .rst_n       (part_rst_n[3]),
    .part_id     (3'd3),
    .bcast_valid (bcast_valid[3]),
    .bcast_kind  (bcast_kind[3]),
    .bcast_data  (bcast_data[3]),
    .psum_valid  (psum_valid[3]),
    .psum_data   (psum_data[3]),
    .part_ready  (part_ready[3]),
    .psum_ready  (psum_ready[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (8'd0),
    .scan_out    (part_scan_out[3])
  );

  ire_part u_part4 (
    .clk         (clk),
    .rst_n       (part_rst_n[4]),
    .part_id     (3'd4),
    .bcast_valid (bcast_valid[4]),
    .bcast_kind  (bcast_kind[4]),
    .bcast_data  (bcast_data[4]),
    .psum_valid  (psum_valid[4]),
    .psum_data   (psum_data[4]),
    .part_ready  (part_ready[4]),
    .psum_ready  (psum_ready[4]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (8'd0),
    .scan_out    (part_scan_out[4])
  );

  ire_part u_part5 (
    .clk         (clk),
    .rst_n       (part_rst_n[5]),
    .part_id     (3'd5),
    .bcast_valid (bcast_valid[5]),
    .bcast_kind  (bcast_kind[5]),
    .bcast_data  (bcast_data[5]),
    .psum_valid  (psum_valid[5]),
    .psum_data   (psum_data[5]),
    .part_ready  (part_ready[5]),
    .psum_ready  (psum_ready[5]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (8'd0),
    .scan_out    (part_scan_out[5])
  );

  ire_part u_part6 (
    .clk         (clk),
    .rst_n       (part_rst_n[6]),
    .part_id     (3'd6),
    .bcast_valid (bcast_valid[6]),
    .bcast_kind  (bcast_kind[6]),
    .bcast_data  (bcast_data[6]),
    .psum_valid  (psum_valid[6]),
    .psum_data   (psum_data[6]),
    .part_ready  (part_ready[6]),
    .psum_ready  (psum_ready[6]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (8'd0),
    .scan_out    (part_scan_out[6])
  );

  ire_part u_part7 (
    .clk         (clk),
    .rst_n       (part_rst_n[7]),
    .part_id     (3'd7),
    .bcast_valid (bcast_valid[7]),
    .bcast_kind  (bcast_kind[7]),
    .bcast_data  (bcast_data[7]),
    .psum_valid  (psum_valid[7]),
    .psum_data   (psum_data[7]),
    .part_ready  (part_ready[7]),
    .psum_ready  (psum_ready[7]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (8'd0),
    .scan_out    (part_scan_out[7])
  );

  // partial sums and output
  ire_psum_tree u_psum_tree (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .capture_valid   (capture_psum_valid),
    .capture_data    (capture_psum_data),
    .pair_beat_index (pair_beat_index),
    .sum_valid       (sum_valid),
    .sum_beat_index  (sum_beat_index),
    .sum_even        (sum_even),
    .sum_odd         (sum_odd)
  );

  ire_output u_output (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .table_select    (table_select),
    .table_data      (table_data),
    .pair_beat_index (pair_beat_index),
    .sum_valid       (sum_valid),
    .sum_beat_index  (sum_beat_index),
    .sum_even        (sum_even),
    .sum_odd         (sum_odd),
    .residual_data   (residual_data),
    .residual_pop    (residual_pop),
    .zero_offset     (zero_offset),
    .result_valid    (result_valid),
    .result_index    (result_index),
    .result_data     (result_data)
  );

  ire_out_fifo u_out_fifo (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .layer_start  (layer_start),
    .width        (width),
    .result_valid (result_valid),
    .result_index (result_index),
    .result_data  (result_data),
    .out_valid    (out_valid),
    .out_data     (m_axis_out_tdata),
    .out_last     (m_axis_out_tlast),
    .out_ready    (m_axis_out_tready),
    .output_taken (output_taken)
  );

  assign m_axis_out_tvalid = out_valid & east_rst_n;

  // scan chains are stitched after placement
  assign scan_out = 17'd0;

endmodule
