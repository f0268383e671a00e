module ire_weight_loader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_push,
  input  logic         port_last,
  input  logic         port_ready,
  output logic         accept_more,
  input  logic         head_valid,
  input  logic [64:0]  head_data,
  output logic         pop,
  input  logic         weights_idle,
  input  logic         start_pending,
  output logic         weights_quiet,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic         table_write,
  output logic [3:0]   table_address,
  output logic [45:0]  table_data,
  output logic [15:0]  table_select
);

  logic        port_packet_open;
  logic        port_packet_open_next;
  logic        packet_open;
  logic [2:0]  memory;
  logic [7:0]  mask;
  logic [6:0]  address;
  logic        beyond;
  logic        head_last;
  logic [63:0] word;
  logic        in_depth;
  logic        word_write;
  logic [15:0] table_armed;

  // packet state seen at the port
  // a start may begin only between packets, so the port stays open for the
  // rest of an open packet and closes between packets while a start waits
  assign port_packet_open_next = port_push ? ~port_last : port_packet_open;
  assign accept_more = weights_idle & (~start_pending | port_packet_open_next);
  assign weights_quiet = ~port_packet_open & ~port_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_packet_open <= 1'b0;
    end else begin
      port_packet_open <= port_packet_open_next;
    end
  end

  // packet decode
  assign pop = head_valid & weights_idle;
  assign head_last = head_data[64];
  assign word = head_data[63:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
    end else if (pop) begin
      packet_open <= ~head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      if (!packet_open) begin
        memory  <= word[2:0];
        mask    <= word[15:8];
        address <= word[22:16];
        beyond  <= 1'b0;
      end else begin
        address <= address + 7'd1;
        beyond  <= beyond | (&address);
      end
    end
  end

  always_comb begin
    case (memory)
      3'd0,
      3'd1:    in_depth = 1'b1;
      3'd2,
      3'd3:    in_depth = address[6:5] == 2'd0;
      3'd4:    in_depth = address[6:4] == 3'd0;
      default: in_depth = 1'b0;
    endcase
  end

  assign word_write = pop & packet_open & ~beyond & in_depth;

  // weight beat for the partitions
  assign beat_valid = word_write & ~memory[2];
  assign beat_data = {40'd0, mask, 5'd0, memory, 1'b0, address, word};

  // output requantizer table
  // table_select drives the table's clock gates, so the decode of the packet
  // state and address is taken a cycle early into table_armed, the one-hot
  // entry that the next popped word writes (zero when it writes none)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_armed <= '0;
    end else if (pop) begin
      if (!packet_open) begin
        table_armed <= (~head_last & (word[2:0] == 3'd4) & (word[22:20] == 3'd0)) ? 16'd1 << word[19:16] : '0;
      end else begin
        table_armed <= (~head_last & ~beyond & (memory == 3'd4) & (address < 7'd15)) ? 16'd1 << (address[3:0] + 4'd1) : '0;
      end
    end
  end

  table_armed_exact : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    table_armed == ((packet_open & ~beyond & in_depth & memory[2]) ? 16'd1 << address[3:0] : 16'd0));

  assign table_write = word_write & memory[2];
  assign table_address = address[3:0];
  assign table_data = word[45:0];
  assign table_select = {16{pop}} & table_armed;

endmodule
