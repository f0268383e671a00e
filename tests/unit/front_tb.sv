module front_tb;

  localparam logic [2:0] PART = 3'd5;
  localparam int CREDIT_DELAY = 5;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         bcast_valid;
  logic [1:0]   bcast_kind;
  logic [127:0] bcast_data;
  logic         part_ready;
  logic         layer_start;
  logic         drain;
  logic         proj_wgt_write;
  logic [4:0]   proj_wgt_address;
  logic [63:0]  proj_wgt_data;
  logic         dw_valid;
  logic         dw_ready;
  logic [15:0]  dw_bitmap;
  logic [127:0] dw_values;

  always #5 clk = !clk;

  ire_front dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .part_id          (PART),
    .test_mode        (1'b0),
    .bcast_valid      (bcast_valid),
    .bcast_kind       (bcast_kind),
    .bcast_data       (bcast_data),
    .part_ready       (part_ready),
    .layer_start      (layer_start),
    .drain            (drain),
    .proj_wgt_write   (proj_wgt_write),
    .proj_wgt_address (proj_wgt_address),
    .proj_wgt_data    (proj_wgt_data),
    .dw_valid         (dw_valid),
    .dw_ready         (dw_ready),
    .dw_bitmap        (dw_bitmap),
    .dw_values        (dw_values)
  );

  // reference weights
  int          expansion_weight [16][16];
  int          tap [16][9];
  longint      bias [32];
  longint      multiplier [32];
  int          shift [32];

  // layer under test
  int           width;
  int           height;
  int           clamp_expansion;
  int           clamp_depthwise;
  logic [127:0] inputs [];
  int           expanded [][16];
  logic [15:0]  expected_bitmap [];
  logic [127:0] expected_values [];

  int           cycle = 0;
  int           errors = 0;
  int           received = 0;
  int           ready_percent = 100;
  int           out_cycle [];
  int           beat_cycle [];
  int           ready_pulses = 0;
  int           last_ready_cycle = -10;
  int           expected_drain [$];
  int           expected_start [$];
  int           expected_proj [$];
  logic [68:0]  expected_proj_word [$];
  logic         held_valid = 1'b0;
  logic [143:0] held_word;

  function automatic longint saturate24(longint value);
    if (value > 64'sd8388607) return 64'sd8388607;
    if (value < -64'sd8388608) return -64'sd8388608;
    return value;
  endfunction

  function automatic int requantize(longint sum, int index, int clamp);
    longint product;
    longint result;
    product = saturate24(bias[index] + sum) * multiplier[index];
    if (shift[index] > 0) product = product + (64'sd1 <<< (shift[index] - 1));
    result = product >>> shift[index];
    if (result < 0) return 0;
    if (result > clamp) return clamp;
    return int'(result);
  endfunction

  function automatic int input_channel(int position, int c);
    return int'(inputs[position][8*c +: 8]);
  endfunction

  task automatic compute_expected();
    int count;
    int zeros_expanded = 0;
    int zeros_depthwise = 0;
    expanded        = new[width * height];
    expected_bitmap = new[width * height];
    expected_values = new[width * height];
    out_cycle       = new[width * height];
    beat_cycle      = new[width * height];
    for (int p = 0; p < width * height; p++) begin
      for (int e = 0; e < 16; e++) begin
        longint sum = 0;
        for (int c = 0; c < 16; c++) sum += expansion_weight[e][c] * input_channel(p, c);
        expanded[p][e] = requantize(sum, e, clamp_expansion);
        if (expanded[p][e] == 0) zeros_expanded++;
      end
    end
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        expected_bitmap[y*width + x] = '0;
        expected_values[y*width + x] = '0;
        count = 0;
        for (int e = 0; e < 16; e++) begin
          longint sum = 0;
          int value;
          for (int k = 0; k < 9; k++) begin
            int yy = y + k / 3 - 1;
            int xx = x + k % 3 - 1;
            if (yy >= 0 && yy < height && xx >= 0 && xx < width) sum += tap[e][k] * expanded[yy*width + xx][e];
          end
          value = requantize(sum, 16 + e, clamp_depthwise);
          if (value != 0) begin
            expected_bitmap[y*width + x][e] = 1'b1;
            expected_values[y*width + x][8*count +: 8] = 8'(value);
            count++;
          end else begin
            zeros_depthwise++;
          end
        end
      end
    end
    $display("layer %0d x %0d: %0d%% of expanded and %0d%% of depthwise values are zero", width, height,
             100 * zeros_expanded / (16 * width * height), 100 * zeros_depthwise / (16 * width * height));
  endtask

  // checks at each edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if ($isunknown({part_ready, layer_start, drain, proj_wgt_write, dw_valid})) begin
        $error("control output unknown at %0d", cycle);
        errors++;
      end
      if (part_ready) begin
        if (cycle == last_ready_cycle + 1) begin
          $error("part_ready high in two cycles running at %0d", cycle);
          errors++;
        end
        last_ready_cycle = cycle;
        ready_pulses++;
      end
      if (drain) begin
        if (expected_drain.size() == 0 || expected_drain[0] != cycle) begin
          $error("drain pulse at %0d not expected", cycle);
          errors++;
        end else begin
          void'(expected_drain.pop_front());
        end
      end
      if (layer_start) begin
        if (expected_start.size() == 0 || expected_start[0] != cycle) begin
          $error("layer_start pulse at %0d not expected", cycle);
          errors++;
        end else begin
          void'(expected_start.pop_front());
        end
      end
      if (proj_wgt_write) begin
        if (expected_proj.size() == 0 || expected_proj[0] != cycle
            || expected_proj_word[0] != {proj_wgt_address, proj_wgt_data}) begin
          $error("projection word at %0d not expected", cycle);
          errors++;
        end else begin
          void'(expected_proj.pop_front());
          void'(expected_proj_word.pop_front());
        end
      end
      if (held_valid && (!dw_valid || {dw_bitmap, dw_values} != held_word)) begin
        $error("dw stream dropped or changed a waiting pixel at %0d", cycle);
        errors++;
      end
      held_valid <= dw_valid && !dw_ready;
      held_word  <= {dw_bitmap, dw_values};
      if (dw_valid && dw_ready) begin
        if (received >= width * height) begin
          $error("extra depthwise pixel at %0d", cycle);
          errors++;
        end else begin
          if (dw_bitmap != expected_bitmap[received] || dw_values != expected_values[received]) begin
            $error("pixel %0d (y %0d, x %0d): got %h %h, expected %h %h", received, received / width, received % width,
                   dw_bitmap, dw_values, expected_bitmap[received], expected_values[received]);
            errors++;
          end
          out_cycle[received] = cycle;
        end
        received++;
      end
    end
    dw_ready <= ($urandom_range(0, 99) < ready_percent);
  end

  // stimulus changes at the falling edge, away from the edge the design samples
  task automatic idle();
    bcast_valid = 1'b0;
    bcast_kind  = 2'($urandom());
    bcast_data  = {$urandom(), $urandom(), $urandom(), $urandom()};
    @(negedge clk);
  endtask

  task automatic send(logic [1:0] kind, logic [127:0] data);
    bcast_valid = 1'b1;
    bcast_kind  = kind;
    bcast_data  = data;
    @(negedge clk);
  endtask

  task automatic send_weight(int memory, int address, logic [63:0] word, logic [7:0] mask);
    logic [127:0] data;
    data         = {$urandom(), $urandom(), $urandom(), $urandom()};
    data[63:0]   = word;
    data[70:64]  = 7'(address);
    data[74:72]  = 3'(memory);
    data[87:80]  = mask;
    if (memory == 1 && address < 32 && mask[PART]) begin
      expected_proj.push_back(cycle + 2);
      expected_proj_word.push_back({5'(address), word});
    end
    send(2'd1, data);
  endtask

  task automatic send_command(int opcode, logic [127:0] fields);
    logic [127:0] data;
    data       = fields;
    data[3:0]  = 4'(opcode);
    if (opcode == 3) expected_drain.push_back(cycle + 2);
    if (opcode == 1) expected_start.push_back(cycle + 2);
    send(2'd2, data);
  endtask

  function automatic logic [7:0] other_mask();
    logic [7:0] mask;
    mask = 8'($urandom());
    mask[PART] = 1'b0;
    return mask;
  endfunction

  function automatic int pick_shift();
    int choice = $urandom_range(0, 9);
    if (choice == 0) return 0;
    if (choice == 1) return $urandom_range(40, 63);
    return $urandom_range(12, 24);
  endfunction

  task automatic load_weights();
    logic [63:0] word;
    for (int e = 0; e < 16; e++) begin
      for (int c = 0; c < 16; c++) expansion_weight[e][c] = $urandom_range(0, 255) - 128;
      for (int k = 0; k < 9; k++) tap[e][k] = $urandom_range(0, 255) - 128;
    end
    for (int index = 0; index < 32; index++) begin
      bias[index]       = (index < 16) ? longint'($urandom_range(0, 600000)) - 300000 : longint'($urandom_range(0, 120000)) - 60000;
      multiplier[index] = $urandom_range(0, 65535);
      shift[index]      = pick_shift();
      if (index % 16 == 3) bias[index] = 64'sd8388607;
      if (index % 16 == 4) bias[index] = -64'sd8388608;
      if (index % 16 == 5) multiplier[index] = 65535;
    end
    // expansion weights, word 16g + c
    for (int a = 0; a < 32; a++) begin
      for (int lane = 0; lane < 8; lane++) word[8*lane +: 8] = 8'(expansion_weight[8*(a/16) + lane][a%16]);
      send_weight(0, a, word, 8'(1 << PART));
      if ($urandom_range(0, 3) == 0) send_weight(0, a, 64'($urandom()), other_mask());
    end
    // taps, two words a channel
    for (int e = 0; e < 16; e++) begin
      word = {$urandom(), $urandom()};
      for (int k = 0; k < 5; k++) word[8*k +: 8] = 8'(tap[e][k]);
      send_weight(2, 2*e, word, 8'hff);
      word = {$urandom(), $urandom()};
      for (int k = 0; k < 4; k++) word[8*k +: 8] = 8'(tap[e][5+k]);
      send_weight(2, 2*e + 1, word, 8'(1 << PART));
    end
    for (int index = 0; index < 32; index++) begin
      word = {$urandom(), $urandom()};
      word[23:0]  = 24'(bias[index]);
      word[39:24] = 16'(multiplier[index]);
      word[45:40] = 6'(shift[index]);
      send_weight(3, index, word, 8'(1 << PART) | other_mask());
    end
    // words that must not land
    for (int n = 0; n < 12; n++) begin
      send_weight(2 + n % 2, 32 + $urandom_range(0, 95), {$urandom(), $urandom()}, 8'hff);
      send_weight(4 + n % 4, $urandom_range(0, 127), {$urandom(), $urandom()}, 8'hff);
      send_weight(n % 4, $urandom_range(0, 31), {$urandom(), $urandom()}, other_mask());
    end
    // projection words pass through, addresses 32 and up are dropped
    for (int n = 0; n < 8; n++) begin
      send_weight(1, $urandom_range(0, 31), {$urandom(), $urandom()}, 8'(1 << PART));
      send_weight(1, $urandom_range(32, 127), {$urandom(), $urandom()}, 8'hff);
    end
    idle();
  endtask

  task automatic run_layer(int layer_width, int layer_height, int percent, int gap_percent);
    int steps;
    int sent = 0;
    int credits = 2;
    int ready_line [$];
    int start_cycle;
    int first_pulses;
    logic [127:0] fields;
    width  = layer_width;
    height = layer_height;
    clamp_expansion = ($urandom_range(0, 2) == 0) ? $urandom_range(1, 255) : 255;
    clamp_depthwise = ($urandom_range(0, 2) == 0) ? $urandom_range(1, 255) : 255;
    inputs = new[width * height];
    foreach (inputs[p]) inputs[p] = {$urandom(), $urandom(), $urandom(), $urandom()};
    compute_expected();
    received      = 0;
    ready_percent = percent;
    first_pulses  = ready_pulses;
    steps = (height + ((height < 2) ? height : 2)) * width;
    fields = {$urandom(), $urandom(), $urandom(), $urandom()};
    fields[10:4]  = 7'(width);
    fields[22:11] = 12'(height);
    fields[30:23] = 8'(clamp_expansion);
    fields[38:31] = 8'(clamp_depthwise);
    send_command(1, fields);
    start_cycle = cycle;
    while (received < width * height) begin
      if (part_ready) ready_line.push_back(cycle + CREDIT_DELAY);
      while (ready_line.size() > 0 && ready_line[0] <= cycle) begin
        void'(ready_line.pop_front());
        credits++;
      end
      if (cycle - start_cycle > 200 * steps + 2000) begin
        $error("layer %0d x %0d stalled after %0d of %0d steps and %0d pixels", width, height, sent, steps, received);
        errors++;
        break;
      end
      if (credits > 0 && sent < steps && $urandom_range(0, 99) >= gap_percent) begin
        credits--;
        if (sent < width * height) begin
          beat_cycle[sent] = cycle;
          send(2'd0, inputs[sent]);
        end
        else send_command(2, {$urandom(), $urandom(), $urandom(), $urandom()});
        sent++;
      end else if ($urandom_range(0, 19) == 0) begin
        send_command(3, {$urandom(), $urandom(), $urandom(), $urandom()});
      end else if ($urandom_range(0, 29) == 0) begin
        send_command($urandom_range(4, 15), {$urandom(), $urandom(), $urandom(), $urandom()});
      end else if ($urandom_range(0, 19) == 0) begin
        send(2'd3, {$urandom(), $urandom(), $urandom(), $urandom()});
      end else begin
        idle();
      end
    end
    repeat (60) idle();
    if (received != width * height) begin
      $error("layer %0d x %0d: %0d pixels, expected %0d", width, height, received, width * height);
      errors++;
    end
    if (ready_pulses - first_pulses != sent) begin
      $error("layer %0d x %0d: %0d part_ready pulses for %0d steps", width, height, ready_pulses - first_pulses, sent);
      errors++;
    end
    begin
      int shortest = 1 << 30;
      for (int o = 0; o < width * height; o++) begin
        int last = ((o / width + 1 < height) ? o / width + 1 : height - 1) * width + ((o % width + 1 < width) ? o % width + 1 : width - 1);
        if (out_cycle[o] - beat_cycle[last] < shortest) shortest = out_cycle[o] - beat_cycle[last];
      end
      $display("layer %0d x %0d: at least %0d cycles from the beat of the last input pixel a depthwise pixel needs to its transfer",
               width, height, shortest + 1);
    end
    if (width * height >= 8) begin
      $display("layer %0d x %0d: %0d steps, pixels %0d to %0d at %0.2f cycles each", width, height, steps,
               width * height / 4, width * height - 1,
               real'(out_cycle[width * height - 1] - out_cycle[width * height / 4]) / real'(width * height - 1 - width * height / 4));
    end else begin
      $display("layer %0d x %0d: %0d steps", width, height, steps);
    end
  endtask

  initial begin
    rst_n       = 1'b0;
    bcast_valid = 1'b0;
    bcast_kind  = '0;
    bcast_data  = '0;
    dw_ready    = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    load_weights();
    run_layer(5, 4, 100, 0);
    run_layer(5, 4, 40, 30);
    run_layer(1, 1, 100, 0);
    run_layer(1, 6, 60, 10);
    run_layer(2, 1, 100, 0);
    run_layer(2, 7, 60, 10);
    run_layer(3, 2, 100, 0);
    run_layer(80, 1, 100, 0);
    run_layer(80, 6, 50, 10);
    load_weights();
    run_layer(4, 9, 100, 0);
    run_layer(7, 5, 30, 50);
    run_layer(80, 4, 100, 0);
    run_layer(10, 12, 100, 0);
    run_layer(3, 9, 2, 0);
    run_layer(1, 9, 2, 0);
    run_layer(2, 9, 3, 0);
    run_layer(6, 8, 2, 0);
    if (expected_drain.size() != 0 || expected_start.size() != 0 || expected_proj.size() != 0) begin
      $error("pulses missing: %0d drain, %0d layer_start, %0d projection words",
             expected_drain.size(), expected_start.size(), expected_proj.size());
      errors++;
    end
    if (errors == 0) $display("front_tb: pass");
    else $error("front_tb: %0d errors", errors);
    $finish;
  end

endmodule
