module psum_store_words_proof (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         clear,
  input logic         port_taken,
  input logic         pixel_valid,
  input logic [15:0]  pixel_bitmap,
  input logic [127:0] pixel_values,
  input logic [63:0]  read_data,
  input logic [383:0] sums,
  input logic         drain
);

  logic         psum_slot;
  logic         reserve;
  logic         finish;

  logic         writeback_free [2];
  logic         store_enable [2];
  logic         store_write [2];
  logic [6:0]   store_address [2];
  logic [63:0]  store_write_data [2];
  logic         psum_valid [2];
  logic [47:0]  psum_data [2];
  logic         psum_ready [2];

  // port schedule as the back end runs it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      psum_slot <= 1'b0;
    end else begin
      psum_slot <= !psum_slot;
    end
  end

  // the projection drives reserve and finish, and the sums are free because the stores only carry them
  ire_project #(
    .N (8)
  ) u_project (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .clear             (clear),
    .psum_slot         (psum_slot),
    .pixel_valid       (pixel_valid),
    .pixel_take        (),
    .pixel_bitmap      (pixel_bitmap),
    .pixel_values      (pixel_values),
    .weight_read       (),
    .weight_address    (),
    .weight_data       (read_data),
    .writeback_free    (writeback_free[0]),
    .writeback_reserve (reserve),
    .finish            (finish),
    .sums              ()
  );

  ire_psum_store u_store (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .clear            (clear),
    .psum_slot        (psum_slot),
    .port_taken       (port_taken),
    .reserve          (reserve),
    .writeback_free   (writeback_free[0]),
    .finish           (finish),
    .sums             (sums),
    .store_enable     (store_enable[0]),
    .store_write      (store_write[0]),
    .store_address    (store_address[0]),
    .store_write_data (store_write_data[0]),
    .read_data        (read_data),
    .drain            (drain),
    .psum_valid       (psum_valid[0]),
    .psum_data        (psum_data[0]),
    .psum_ready       (psum_ready[0])
  );

  ire_psum_store_mutant u_mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .clear            (clear),
    .psum_slot        (psum_slot),
    .port_taken       (port_taken),
    .reserve          (reserve),
    .writeback_free   (writeback_free[1]),
    .finish           (finish),
    .sums             (sums),
    .store_enable     (store_enable[1]),
    .store_write      (store_write[1]),
    .store_address    (store_address[1]),
    .store_write_data (store_write_data[1]),
    .read_data        (read_data),
    .drain            (drain),
    .psum_valid       (psum_valid[1]),
    .psum_data        (psum_data[1]),
    .psum_ready       (psum_ready[1])
  );

  // registers of the two stores other than words_requested
  function automatic logic same_state();
    return u_mutant.reserved == u_store.reserved && u_mutant.writeback_full == u_store.writeback_full
        && u_mutant.writeback_word == u_store.writeback_word && u_mutant.writeback == u_store.writeback
        && u_mutant.write_pointer == u_store.write_pointer && u_mutant.read_pointer == u_store.read_pointer
        && u_mutant.stored_words == u_store.stored_words && u_mutant.words_received == u_store.words_received
        && u_mutant.read_pending == u_store.read_pending && u_mutant.stage_full == u_store.stage_full
        && u_mutant.stage == u_store.stage && u_mutant.drain_delay == u_store.drain_delay
        && u_mutant.beat == u_store.beat && u_mutant.bypass == u_store.bypass
        && u_mutant.psum_valid == u_store.psum_valid && u_mutant.psum_ready == u_store.psum_ready;
  endfunction

  // environment: reset first, both stores in the same state at power-up
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (same_state() && u_mutant.words_requested == u_store.words_requested);
    end
  end

  // every port of the store, in every step
  always_comb begin
    if (started) begin
      assert (writeback_free[1] == writeback_free[0]);
      assert (store_enable[1] == store_enable[0] && store_write[1] == store_write[0]);
      assert (store_address[1] == store_address[0] && store_write_data[1] == store_write_data[0]);
      assert (psum_valid[1] == psum_valid[0] && psum_data[1] == psum_data[0] && psum_ready[1] == psum_ready[0]);
    end
  end

  // helpers for the induction, which the fault task leaves out so that it fails on the ports themselves
`ifndef PORTS_ONLY

  logic [7:0] word_balance;
  assign word_balance = 8'(u_store.stored_words) + 8'(u_store.words_requested) + 8'd6 - 8'(u_store.writeback_word);

  always_comb begin
    if (started) begin
      assert (same_state());
      assert (u_mutant.words_requested == 3'd0);

      // store: whole pixels, less the words of the one being written, plus those already requested
      assert (u_store.stored_words <= 7'd96);
      assert (word_balance % 8'd6 == 8'd0);
      assert (u_store.writeback_full ? u_store.writeback_word <= 3'd5
                                     : u_store.writeback_word == 3'd0 || u_store.writeback_word == 3'd6);

      // Staging load: a word arrives in the cycle after its request, which falls in the partial-sum slot.
      // words_requested alone then tells a load in flight from an empty store only in the cycle after the
      // last read, a weight slot in which neither copy is granted the port.
      assert (u_store.words_requested <= 3'd6 && u_store.words_received <= 3'd5);
      assert (u_store.words_requested == u_store.words_received + 3'(u_store.read_pending));
      if (u_store.read_pending) assert (!psum_slot);
      assert (u_store.bypass == (u_store.writeback_full & (u_store.writeback_word == '0) & u_store.stage_idle
                                 & (u_store.words_requested == '0) & (u_store.stored_words == '0)));

      // projection: a pixel's last token runs only under a reservation, and its finish finds the buffer empty
      assert (!u_store.writeback_full || u_store.reserved);
      if (u_project.issue_read && u_project.issue_last) assert (u_store.reserved && !u_store.writeback_full);
      if (u_project.mac_finish || finish) assert (u_store.reserved && !u_store.writeback_full);
      if (u_project.issue_read && u_project.issue_last) assert (!u_project.mac_finish && !finish);
      if (u_project.mac_finish) assert (!finish);
      if (finish) assert (!psum_slot);
    end
  end

`endif

endmodule
