`timescale 1ps / 1ps

module top_weight_loader_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [63:0]  tdata = '0;
  logic         tvalid = 1'b0;
  logic         tlast = 1'b0;
  logic         tready;
  logic         push;
  logic         accept_more;
  logic         head_valid;
  logic [64:0]  head_data;
  logic         pop;
  logic         weights_idle = 1'b1;
  logic         start_pending = 1'b0;
  logic         weights_quiet;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         table_write;
  logic [3:0]   table_address;
  logic [45:0]  table_data;
  logic [15:0]  table_select;
  logic [2:0]   read_pair = '0;
  logic [45:0]  read_even;
  logic [45:0]  read_odd;

  typedef struct {
    logic [63:0] data;
    logic        last;
    bit          writes;
  } beat_t;

  beat_t        beats [$];
  logic [127:0] expected [$];
  int           errors = 0;
  int           written = 0;
  int           dropped = 0;
  int           transferred = 0;
  int           layers = 0;
  int           expected_at_port = 0;
  bit           in_layer = 1'b0;
  logic [45:0]  table_model [16];
  bit           table_known [16];

  always #470 clk = ~clk;

  ire_skid_buffer #(
    .WIDTH (65)
  ) u_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .port_valid  (tvalid),
    .port_data   ({tlast, tdata}),
    .port_ready  (tready),
    .push        (push),
    .accept_more (accept_more),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .pop         (pop),
    .count       ()
  );

  ire_weight_loader u_loader (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_push     (push),
    .port_last     (tlast),
    .port_ready    (tready),
    .accept_more   (accept_more),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .pop           (pop),
    .weights_idle  (weights_idle),
    .start_pending (start_pending),
    .weights_quiet (weights_quiet),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .table_write   (table_write),
    .table_address (table_address),
    .table_data    (table_data),
    .table_select  (table_select)
  );

  ire_requant_table u_table (
    .clk          (clk),
    .scan_en      (1'b0),
    .write_select (table_select),
    .write_data   (table_data),
    .read_pair    (read_pair),
    .read_even    (read_even),
    .read_odd     (read_odd)
  );

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      if (errors < 10) $error("%0t: %s", $time, what);
    end
  endtask

  // packet list and the writes that it must produce, tagged 1 for a weight
  // beat and 2 for a table write
  task automatic add_packet(input int memory, input int mask, input int first, input int words, input bit header_last);
    logic [63:0] header;
    int depth;
    header = $urandom();
    header[63:32] = $urandom();
    header[2:0] = 3'(memory);
    header[15:8] = 8'(mask);
    header[22:16] = 7'(first);
    beats.push_back('{header, header_last, 1'b0});
    if (header_last) return;
    case (memory)
      0, 1:    depth = 128;
      2, 3:    depth = 32;
      4:       depth = 16;
      default: depth = 0;
    endcase
    for (int i = 0; i < words; i++) begin
      logic [63:0] word;
      int address;
      word = {$urandom(), $urandom()};
      address = first + i;
      beats.push_back('{word, i == words - 1, address < depth});
      if (address < depth) begin
        if (memory < 4) begin
          expected.push_back({38'd0, 2'd1, 8'(mask), 5'd0, 3'(memory), 1'b0, 7'(address), word});
        end else begin
          expected.push_back({38'd0, 2'd2, 38'd0, 4'(address), word[45:0]});
        end
      end else begin
        dropped++;
      end
    end
  endtask

  // outputs against the expected list
  always @(posedge clk) begin
    if (rst_n) begin
      check(!(beat_valid & table_write), "weight beat and table write together");
      if (beat_valid | table_write) begin
        logic [127:0] got;
        check(!in_layer, "write while a layer runs");
        got = beat_valid ? {38'd0, 2'd1, beat_data[87:0]} : {38'd0, 2'd2, 38'd0, table_address, table_data};
        check(!beat_valid || beat_data[127:88] == 40'd0, "upper bits of a weight beat");
        if (expected.size() == 0) begin
          check(1'b0, "unexpected write");
        end else begin
          check(got === expected[0], $sformatf("write %h, expected %h", got, expected[0]));
          if (expected[0][89:88] == 2'd2) begin
            table_model[expected[0][49:46]] = expected[0][45:0];
            table_known[expected[0][49:46]] = 1'b1;
          end
          void'(expected.pop_front());
        end
        written++;
      end
      check(table_select === (table_write ? 16'd1 << table_address : 16'd0),
            $sformatf("table select %h with table write %b at entry %0d", table_select, table_write, table_address));
      if (tvalid & tready) begin
        transferred++;
        check(!in_layer, "beat taken while a layer runs");
      end
    end
  end

  // table contents against the words written so far
  always @(posedge clk) begin
    if (rst_n) begin
      #1;
      for (int pair = 0; pair < 8; pair++) begin
        read_pair = 3'(pair);
        #1;
        check(!table_known[2 * pair] || read_even === table_model[2 * pair],
              $sformatf("table entry %0d holds %h, expected %h", 2 * pair, read_even, table_model[2 * pair]));
        check(!table_known[2 * pair + 1] || read_odd === table_model[2 * pair + 1],
              $sformatf("table entry %0d holds %h, expected %h", 2 * pair + 1, read_odd, table_model[2 * pair + 1]));
      end
    end
  end

  // stand-in for the start logic: a start waits until the loader is quiet,
  // then every write of the beats already taken must have come out
  always @(posedge clk) begin
    if (rst_n & start_pending & weights_idle & weights_quiet & !in_layer) begin
      in_layer <= 1'b1;
      layers++;
      fork
        begin
          #1;
          check(written == expected_at_port, "a start began before the open packet was written");
          weights_idle <= 1'b0;
          repeat ($urandom_range(5, 40)) @(posedge clk);
          start_pending <= 1'b0;
          weights_idle <= 1'b1;
          in_layer <= 1'b0;
        end
      join_none
    end
  end


  initial begin
    add_packet(0, 8'hFF, 0, 32, 1'b0);
    add_packet(1, 8'h01, 5, 3, 1'b0);
    add_packet(2, 8'h80, 30, 4, 1'b0);
    add_packet(3, 8'h5A, 0, 33, 1'b0);
    add_packet(4, 8'h00, 0, 16, 1'b0);
    add_packet(4, 8'h00, 14, 4, 1'b0);

    // table packets at the first and last entries, down to a lone header
    add_packet(4, 8'h00, 0, 0, 1'b1);
    add_packet(4, 8'h00, 15, 0, 1'b1);
    add_packet(4, 8'h00, 0, 1, 1'b0);
    add_packet(4, 8'h00, 15, 1, 1'b0);
    add_packet(4, 8'h00, 15, 2, 1'b0);
    add_packet(4, 8'h00, 0, 2, 1'b0);
    add_packet(4, 8'h00, 16, 1, 1'b0);
    add_packet(4, 8'h00, 15, 0, 1'b1);
    add_packet(4, 8'h00, 14, 2, 1'b0);
    add_packet(4, 8'h00, 0, 0, 1'b1);

    add_packet(5, 8'hFF, 0, 4, 1'b0);
    add_packet(7, 8'hFF, 0, 2, 1'b0);
    add_packet(0, 8'h0F, 0, 0, 1'b1);
    add_packet(1, 8'hF0, 120, 20, 1'b0);
    add_packet(0, 8'h33, 127, 140, 1'b0);
    add_packet(2, 8'h0C, 126, 4, 1'b0);
    add_packet(4, 8'h00, 125, 6, 1'b0);
    add_packet(2, 8'h01, 0, 1, 1'b0);
    for (int i = 0; i < 60; i++) begin
      add_packet($urandom_range(0, 7), $urandom_range(0, 255), $urandom_range(0, 127), $urandom_range(1, 40),
                 $urandom_range(0, 15) == 0);
    end
  end

  initial begin
    #20ms;
    $display("top_weight_loader_tb: FAIL, stalled with %0d beats unsent", beats.size());
    $finish;
  end

  // stream source with random gaps and random starts
  initial begin
    int total;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    total = beats.size();
    while (beats.size() != 0) begin
      @(posedge clk);
      if (tvalid & tready) begin
        if (beats[0].writes) expected_at_port++;
        void'(beats.pop_front());
        tvalid <= 1'b0;
      end
      if (!start_pending && !in_layer && $urandom_range(0, 60) == 0) begin
        start_pending <= 1'b1;
      end
      if (beats.size() != 0 && (!tvalid || !tready) && $urandom_range(0, 3) != 0) begin
        tvalid <= 1'b1;
        tdata  <= beats[0].data;
        tlast  <= beats[0].last;
      end
    end
    @(posedge clk);
    tvalid <= 1'b0;
    repeat (60) @(posedge clk);
    check(expected.size() == 0, $sformatf("%0d writes missing", expected.size()));
    check(transferred == total, "beat count");
    if (errors == 0 && layers > 3) begin
      $display("top_weight_loader_tb: PASS, %0d beats, %0d writes, %0d words dropped, %0d starts", total, written,
               dropped, layers);
    end else begin
      $display("top_weight_loader_tb: FAIL, %0d errors, %0d starts", errors, layers);
    end
    $finish;
  end

endmodule
