module ire_psum_store #(
  parameter int unsigned PSUM_SLOTS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         psum_slot,
  input  logic         port_taken,
  input  logic         reserve,
  output logic         writeback_free,
  input  logic         finish,
  input  logic [383:0] sums,
  output logic         store_enable,
  output logic         store_write,
  output logic [6:0]   store_address,
  output logic [63:0]  store_write_data,
  input  logic [63:0]  read_data,
  input  logic         drain,
  output logic         psum_valid,
  output logic [47:0]  psum_data,
  output logic         psum_ready
);

  localparam int unsigned WORDS = 6 * PSUM_SLOTS;
  localparam logic [6:0] FIRST_ADDRESS = 7'd32;
  localparam logic [6:0] LAST_ADDRESS = 7'(32 + WORDS - 1);
  localparam logic [6:0] ALL_WORDS = 7'(WORDS);

  // writeback buffer
  logic         reserved;
  logic         writeback_full;
  logic [2:0]   writeback_word;
  logic [383:0] writeback;

  // store, a circular buffer of words
  logic [6:0]   write_pointer;
  logic [6:0]   read_pointer;
  logic [6:0]   stored_words;

  // staging register
  logic [2:0]   words_requested;
  logic [2:0]   words_received;
  logic         read_pending;
  logic         stage_full;
  /* verilator lint_off MULTIDRIVEN */
  logic [383:0] stage;
  /* verilator lint_on MULTIDRIVEN */

  // drain beats
  logic         drain_delay;
  logic [2:0]   beat;

  logic         stage_idle;
  logic         want_read;
  logic         want_write;
  logic         grant_read;
  logic         grant_write;
  logic         last_write;
  logic         stage_loaded;
  logic         bypass;
  logic         store_used;

  logic         writeback_full_next;
  logic [2:0]   writeback_word_next;
  logic [6:0]   stored_words_next;
  logic [2:0]   words_requested_next;
  logic         stage_full_next;
  logic         psum_valid_next;

  logic         gclk_writeback;
  logic         gclk_stage;

  assign stage_idle = !stage_full & !drain_delay & !psum_valid;

  // a pixel goes straight to the staging register when nothing older waits in the store;
  // bypass is registered from the next state, because it opens the staging gate
  always_comb begin
    if (finish) begin
      writeback_full_next = 1'b1;
      writeback_word_next = '0;
    end else if (grant_write) begin
      writeback_full_next = !last_write;
      writeback_word_next = writeback_word + 1'b1;
    end else begin
      writeback_full_next = writeback_full & !bypass;
      writeback_word_next = writeback_word;
    end

    if (grant_read) begin
      stored_words_next = stored_words - 1'b1;
    end else if (grant_write) begin
      stored_words_next = stored_words + 1'b1;
    end else begin
      stored_words_next = stored_words;
    end

    if (stage_loaded || bypass) begin
      words_requested_next = '0;
    end else if (grant_read) begin
      words_requested_next = words_requested + 1'b1;
    end else begin
      words_requested_next = words_requested;
    end

    stage_full_next = !drain & (stage_loaded | bypass | stage_full);
    psum_valid_next = drain_delay | (psum_valid & (beat != 3'd7));
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      bypass <= 1'b0;
    end else begin
      bypass <= writeback_full_next & (writeback_word_next == '0) & !stage_full_next & !drain & !psum_valid_next
                & (words_requested_next == '0) & (stored_words_next == '0);
    end
  end

  // port arbitration: the staging load goes first, as it sets the drain rate; a pixel
  // waits for the bypass rather than enter an empty store while the staging register drains
  assign store_used = (stored_words != '0) | (words_requested != '0) | (writeback_word != '0);
  assign want_read = stage_idle & (words_requested != 3'd6) & (stored_words != '0);
  assign want_write = writeback_full & !bypass & (stored_words != ALL_WORDS) & (store_used | stage_full);
  assign grant_read = psum_slot & !port_taken & want_read;
  assign grant_write = psum_slot & !port_taken & want_write & !want_read;
  assign last_write = grant_write & (writeback_word == 3'd5);
  assign stage_loaded = read_pending & (words_received == 3'd5);

  assign store_enable = grant_read | grant_write;
  assign store_write = grant_write;
  assign store_address = grant_write ? write_pointer : read_pointer;

  // writeback word for the store
  always_comb begin
    case (writeback_word)
      3'd0: store_write_data = writeback[63:0];
      3'd1: store_write_data = writeback[127:64];
      3'd2: store_write_data = writeback[191:128];
      3'd3: store_write_data = writeback[255:192];
      3'd4: store_write_data = writeback[319:256];
      default: store_write_data = writeback[383:320];
    endcase
  end

  assign writeback_free = !reserved;
  assign psum_data = stage[47:0];

  // writeback and store pointers
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      reserved <= 1'b0;
      writeback_full <= 1'b0;
      writeback_word <= '0;
      write_pointer <= FIRST_ADDRESS;
      read_pointer <= FIRST_ADDRESS;
      stored_words <= '0;
    end else begin
      if (reserve) begin
        reserved <= 1'b1;
      end else if (last_write || bypass) begin
        reserved <= 1'b0;
      end

      if (finish) begin
        writeback_full <= 1'b1;
        writeback_word <= '0;
      end else if (grant_write) begin
        writeback_full <= !last_write;
        writeback_word <= writeback_word + 1'b1;
      end else if (bypass) begin
        writeback_full <= 1'b0;
      end

      if (grant_write) begin
        write_pointer <= (write_pointer == LAST_ADDRESS) ? FIRST_ADDRESS : write_pointer + 1'b1;
        stored_words <= stored_words + 1'b1;
      end
      if (grant_read) begin
        read_pointer <= (read_pointer == LAST_ADDRESS) ? FIRST_ADDRESS : read_pointer + 1'b1;
        stored_words <= stored_words - 1'b1;
      end
    end
  end

  ire_clock_gate u_gate_writeback (
    .clk     (clk),
    .enable  (finish),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .gclk    (gclk_writeback)
  );

  always_ff @(posedge gclk_writeback) begin
    writeback <= sums;
  end

  // staging load
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      words_requested <= '0;
      words_received <= '0;
      read_pending <= 1'b0;
      stage_full <= 1'b0;
      psum_ready <= 1'b0;
    end else begin
      read_pending <= grant_read;
      psum_ready <= stage_loaded | bypass;

      if (stage_loaded || bypass) begin
        words_requested <= '0;
        words_received <= '0;
        stage_full <= 1'b1;
      end else begin
        if (grant_read) begin
          words_requested <= words_requested + 1'b1;
        end
        if (read_pending) begin
          words_received <= words_received + 1'b1;
        end
      end

      if (drain) begin
        stage_full <= 1'b0;
      end
    end
  end

  // a drain in progress runs to its end through a layer start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_delay <= 1'b0;
      psum_valid <= 1'b0;
      beat <= '0;
    end else begin
      drain_delay <= drain;
      if (drain_delay) begin
        psum_valid <= 1'b1;
        beat <= '0;
      end else if (psum_valid) begin
        psum_valid <= beat != 3'd7;
        beat <= beat + 1'b1;
      end
    end
  end

  // words enter at the top, beats leave at the bottom; the bottom beat is psum_data, which
  // stays on clk with the other output registers
  always_ff @(posedge clk) begin
    if (read_pending) begin
      stage[47:0] <= stage[111:64];
    end else if (psum_valid) begin
      stage[47:0] <= stage[95:48];
    end else if (bypass) begin
      stage[47:0] <= writeback[47:0];
    end
  end

  ire_clock_gate u_gate_stage (
    .clk     (clk),
    .enable  (read_pending | psum_valid | bypass),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .gclk    (gclk_stage)
  );

  always_ff @(posedge gclk_stage) begin
    if (read_pending) begin
      stage[383:48] <= {read_data, stage[383:112]};
    end else if (psum_valid) begin
      stage[383:48] <= {48'd0, stage[383:96]};
    end else begin
      stage[383:48] <= writeback[383:48];
    end
  end

  bypass_from_state: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    bypass == (writeback_full & (writeback_word == '0) & stage_idle & (words_requested == '0) & (stored_words == '0))
  );

  // the top sends DRAIN only against a psum_ready credit
  drain_needs_credit: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) drain |-> stage_full && !drain_delay && !psum_valid
  );

  finish_needs_reservation: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) finish |-> reserved && !writeback_full
  );

  reserve_needs_free_buffer: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) reserve |-> !reserved
  );

endmodule
