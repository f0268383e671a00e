package ire_tb_pkg;

  localparam int PARTS = 8;
  localparam int CIN = 16;
  localparam int CEXP = 128;
  localparam int COUT = 16;

  // psum_valid and reset of each partition, as its probe saw them in the last clk cycle
  bit psum_valid_seen[PARTS];
  bit part_running_seen[PARTS];

  // xorshift64*, so every simulator draws the same numbers
  class ire_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = (seed + 64'd1) * 64'h9E3779B97F4A7C15;
      if (state == 0) state = 64'd1;
      void'(next());
    endfunction

    function int unsigned next();
      longint unsigned product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545F4914F6CDD1D;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      int unsigned span;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return int'(next() % 32'd100) < percent;
    endfunction

    function bit [127:0] wide();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  class ire_layer;
    int width;
    int height;
    int zr;
    int zo;
    int ce;
    int cd;
    bit [127:0] pixel[];
    bit [127:0] residual[];
    bit [127:0] expected[];
    bit computed;
    int e_zero;
    int d_zero;
    int activations;
    int saturations[3];
    int negative_ties;
    int negative_sums;

    function new(int width, int height);
      this.width = width;
      this.height = height;
      zr = 0;
      zo = 0;
      ce = 255;
      cd = 255;
      pixel = new[width * height];
      residual = new[width * height];
      expected = new[width * height];
      computed = 0;
    endfunction

    function int pixels();
      return width * height;
    endfunction
  endclass

  class ire_model;
    // memory image, as the weight stream leaves it
    bit [63:0] mem_exp[PARTS][128];
    bit [63:0] mem_proj[PARTS][128];
    bit [45:0] mem_tap[PARTS][32];
    bit [45:0] mem_par[PARTS][32];
    bit [45:0] mem_out[16];
    bit written_exp[PARTS][32];
    bit written_proj[PARTS][32];
    bit written_tap[PARTS][32];
    bit written_par[PARTS][32];
    bit written_out[16];

    // stream parser
    bit open;
    int memory;
    bit [7:0] mask;
    int address;
    int words_dropped;
    int words_written;
    int saturations[3];
    int negative_ties;

    // layer parameters, decoded from the image or set by a generator
    int we[CEXP][CIN];
    int wp[COUT][CEXP];
    int tap[CEXP][9];
    int be[CEXP];
    int me[CEXP];
    int se[CEXP];
    int bd[CEXP];
    int md[CEXP];
    int sd[CEXP];
    int bo[COUT];
    int mo[COUT];
    int so[COUT];

    function new();
      open = 0;
      words_dropped = 0;
      words_written = 0;
    endfunction

    // arithmetic
    static function longint sat24(longint value);
      if (value > 64'sd8388607) return 64'sd8388607;
      if (value < -64'sd8388608) return -64'sd8388608;
      return value;
    endfunction

    static function longint clamp(longint value, longint low, longint high);
      if (value < low) return low;
      if (value > high) return high;
      return value;
    endfunction

    function longint rq(longint acc, int multiplier, int shift);
      longint product;
      product = acc * longint'(multiplier);
      if (product < 0 && shift > 0 && (product & ((64'sd1 <<< shift) - 1)) == (64'sd1 <<< (shift - 1))) negative_ties++;
      if (shift > 0) product = product + (64'sd1 <<< (shift - 1));
      return product >>> shift;
    endfunction

    static function int byte_of(bit [63:0] word, int index);
      return int'($signed(word[8*index +: 8]));
    endfunction

    static function int channel_of(bit [127:0] beat, int index);
      return int'(beat[8*index +: 8]);
    endfunction

    // weight stream
    function void take_beat(bit [63:0] data, bit last);
      if (!open) begin
        memory = int'(data[2:0]);
        mask = data[15:8];
        address = int'(data[22:16]);
        open = !last;
      end else begin
        write_word(data);
        address++;
        if (last) open = 0;
      end
    endfunction

    function void abandon();
      open = 0;
    endfunction

    function void write_word(bit [63:0] data);
      bit hit;
      hit = 0;
      case (memory)
        0: if (address < 128) begin
          for (int p = 0; p < PARTS; p++) begin
            if (mask[p]) begin
              mem_exp[p][address] = data;
              if (address < 32) written_exp[p][address] = 1;
              hit = 1;
            end
          end
        end
        1: if (address < 32) begin
          for (int p = 0; p < PARTS; p++) begin
            if (mask[p]) begin
              mem_proj[p][address] = data;
              written_proj[p][address] = 1;
              hit = 1;
            end
          end
        end
        2: if (address < 32) begin
          for (int p = 0; p < PARTS; p++) begin
            if (mask[p]) begin
              mem_tap[p][address] = data[45:0];
              written_tap[p][address] = 1;
              hit = 1;
            end
          end
        end
        3: if (address < 32) begin
          for (int p = 0; p < PARTS; p++) begin
            if (mask[p]) begin
              mem_par[p][address] = data[45:0];
              written_par[p][address] = 1;
              hit = 1;
            end
          end
        end
        4: if (address < 16) begin
          mem_out[address] = data[45:0];
          written_out[address] = 1;
          hit = 1;
        end
        default: ;
      endcase
      if (hit) words_written++;
      else words_dropped++;
    endfunction

    function bit same_params(ire_model other);
      for (int j = 0; j < CEXP; j++) begin
        for (int c = 0; c < CIN; c++) if (we[j][c] != other.we[j][c]) return 0;
        for (int k = 0; k < 9; k++) if (tap[j][k] != other.tap[j][k]) return 0;
        for (int o = 0; o < COUT; o++) if (wp[o][j] != other.wp[o][j]) return 0;
        if (be[j] != other.be[j] || me[j] != other.me[j] || se[j] != other.se[j]) return 0;
        if (bd[j] != other.bd[j] || md[j] != other.md[j] || sd[j] != other.sd[j]) return 0;
      end
      for (int o = 0; o < COUT; o++) begin
        if (bo[o] != other.bo[o] || mo[o] != other.mo[o] || so[o] != other.so[o]) return 0;
      end
      return 1;
    endfunction

    function bit complete();
      for (int p = 0; p < PARTS; p++) begin
        for (int a = 0; a < 32; a++) begin
          if (!(written_exp[p][a] && written_proj[p][a] && written_tap[p][a] && written_par[p][a])) return 0;
        end
      end
      for (int o = 0; o < COUT; o++) begin
        if (!written_out[o]) return 0;
      end
      return 1;
    endfunction

    // memory image to parameters
    function void decode();
      for (int p = 0; p < PARTS; p++) begin
        for (int e = 0; e < 16; e++) begin
          int j;
          j = 16 * p + e;
          for (int c = 0; c < CIN; c++) begin
            we[j][c] = byte_of(mem_exp[p][16 * (e / 8) + c], e % 8);
          end
          for (int o = 0; o < COUT; o++) begin
            wp[o][j] = byte_of(mem_proj[p][2 * e + o / 8], o % 8);
          end
          for (int k = 0; k < 9; k++) begin
            if (k < 5) tap[j][k] = byte_of(64'(mem_tap[p][2 * e]), k);
            else tap[j][k] = byte_of(64'(mem_tap[p][2 * e + 1]), k - 5);
          end
          be[j] = int'($signed(mem_par[p][e][23:0]));
          me[j] = int'(mem_par[p][e][39:24]);
          se[j] = int'(mem_par[p][e][45:40]);
          bd[j] = int'($signed(mem_par[p][16 + e][23:0]));
          md[j] = int'(mem_par[p][16 + e][39:24]);
          sd[j] = int'(mem_par[p][16 + e][45:40]);
        end
      end
      for (int o = 0; o < COUT; o++) begin
        bo[o] = int'($signed(mem_out[o][23:0]));
        mo[o] = int'(mem_out[o][39:24]);
        so[o] = int'(mem_out[o][45:40]);
      end
    endfunction

    // parameters to weight packets, one packet per memory and partition
    static function bit [63:0] header(int memory, bit [7:0] mask, int address);
      bit [63:0] word;
      word = 64'd0;
      word[2:0] = 3'(memory);
      word[15:8] = mask;
      word[22:16] = 7'(address);
      return word;
    endfunction

    static function bit [45:0] param_word(int bias, int multiplier, int shift);
      return {6'(shift), 16'(multiplier), 24'(bias)};
    endfunction

    function bit [63:0] word_of(int memory, int p, int address);
      bit [63:0] word;
      word = 64'd0;
      case (memory)
        0: for (int l = 0; l < 8; l++) word[8*l +: 8] = 8'(we[16 * p + 8 * (address / 16) + l][address % 16]);
        1: for (int l = 0; l < 8; l++) word[8*l +: 8] = 8'(wp[8 * (address % 2) + l][16 * p + address / 2]);
        2: for (int l = 0; l < 5; l++) begin
          if (address % 2 == 0) word[8*l +: 8] = 8'(tap[16 * p + address / 2][l]);
          else if (l < 4) word[8*l +: 8] = 8'(tap[16 * p + address / 2][5 + l]);
        end
        3: if (address < 16) word[45:0] = param_word(be[16 * p + address], me[16 * p + address], se[16 * p + address]);
           else word[45:0] = param_word(bd[16 * p + address - 16], md[16 * p + address - 16], sd[16 * p + address - 16]);
        4: word[45:0] = param_word(bo[address], mo[address], so[address]);
        default: ;
      endcase
      return word;
    endfunction

    // stream beats as {tlast, tdata}
    function void packets(ref bit [64:0] beats[$], input ire_random rng, input bit noise);
      for (int p = 0; p < PARTS; p++) begin
        for (int m = 0; m < 4; m++) begin
          bit [63:0] head;
          head = header(m, 8'(1 << p), 0);
          if (noise) head[63:23] = 41'({rng.next(), rng.next()});
          beats.push_back({1'b0, head});
          for (int a = 0; a < 32; a++) begin
            bit [63:0] word;
            word = word_of(m, p, a);
            if (noise && m >= 2) word[63:46] = 18'(rng.next());
            beats.push_back({a == 31, word});
          end
        end
      end
      beats.push_back({1'b0, header(4, 8'(rng.next()), 0)});
      for (int o = 0; o < COUT; o++) begin
        bit [63:0] word;
        word = word_of(4, 0, o);
        if (noise) word[63:46] = 18'(rng.next());
        beats.push_back({o == COUT - 1, word});
      end
    endfunction

    // layer stages
    function int expand(bit [127:0] beat, int j, int ce);
      longint sum;
      sum = be[j];
      for (int c = 0; c < CIN; c++) sum += we[j][c] * channel_of(beat, c);
      if (sat24(sum) != sum) saturations[0]++;
      return int'(clamp(rq(sat24(sum), me[j], se[j]), 0, ce));
    endfunction

    function longint expand_sum(bit [127:0] beat, int j);
      longint sum;
      sum = 0;
      for (int c = 0; c < CIN; c++) sum += we[j][c] * channel_of(beat, c);
      return sum;
    endfunction

    function longint depth_sum(ref int e_act[], input int width, int height, int y, int x, int j);
      longint sum;
      sum = 0;
      for (int dy = -1; dy <= 1; dy++) begin
        for (int dx = -1; dx <= 1; dx++) begin
          if (y + dy >= 0 && y + dy < height && x + dx >= 0 && x + dx < width) begin
            sum += tap[j][3 * (dy + 1) + dx + 1] * e_act[((y + dy) * width + x + dx) * CEXP + j];
          end
        end
      end
      return sum;
    endfunction

    function void expand_all(ire_layer layer, ref int e_act[]);
      e_act = new[layer.pixels() * CEXP];
      for (int i = 0; i < layer.pixels(); i++) begin
        for (int j = 0; j < CEXP; j++) e_act[i * CEXP + j] = expand(layer.pixel[i], j, layer.ce);
      end
    endfunction

    function void depth_all(ire_layer layer, ref int e_act[], ref int d_act[]);
      d_act = new[layer.pixels() * CEXP];
      for (int y = 0; y < layer.height; y++) begin
        for (int x = 0; x < layer.width; x++) begin
          for (int j = 0; j < CEXP; j++) begin
            longint sum;
            sum = bd[j] + depth_sum(e_act, layer.width, layer.height, y, x, j);
            if (sat24(sum) != sum) saturations[1]++;
            d_act[(y * layer.width + x) * CEXP + j] = int'(clamp(rq(sat24(sum), md[j], sd[j]), 0, layer.cd));
          end
        end
      end
    endfunction

    function longint project_sum(ref int d_act[], input int i, int o);
      longint sum;
      sum = 0;
      for (int j = 0; j < CEXP; j++) sum += wp[o][j] * d_act[i * CEXP + j];
      return sum;
    endfunction

    function void compute(ire_layer layer);
      int e_act[];
      int d_act[];
      decode();
      saturations = '{0, 0, 0};
      negative_ties = 0;
      expand_all(layer, e_act);
      depth_all(layer, e_act, d_act);
      layer.e_zero = 0;
      layer.d_zero = 0;
      layer.activations = layer.pixels() * CEXP;
      layer.negative_sums = 0;
      for (int i = 0; i < layer.activations; i++) begin
        if (e_act[i] == 0) layer.e_zero++;
        if (d_act[i] == 0) layer.d_zero++;
      end
      for (int i = 0; i < layer.pixels(); i++) begin
        for (int o = 0; o < COUT; o++) begin
          longint sum;
          longint y;
          longint out;
          sum = bo[o] + project_sum(d_act, i, o);
          if (sat24(sum) != sum) saturations[2]++;
          if (sum < 0) layer.negative_sums++;
          y = rq(sat24(sum), mo[o], so[o]);
          out = clamp(y + layer.zo + channel_of(layer.residual[i], o) - layer.zr, 0, 255);
          layer.expected[i][8*o +: 8] = 8'(out);
        end
      end
      layer.saturations = saturations;
      layer.negative_ties = negative_ties;
      layer.computed = 1;
    endfunction
  endclass

  // weights and images for the runs
  class ire_gen;
    ire_random rng;

    function new(ire_random rng);
      this.rng = rng;
    endfunction

    // multiplier and shift that map a spread of the sum to about target codes
    function void scale(longint spread, int target, output int multiplier, output int shift);
      real gain;
      if (spread < 1) spread = 1;
      gain = real'(target) / real'(spread);
      shift = 0;
      multiplier = 65535;
      for (int s = 40; s >= 0; s--) begin
        real m;
        m = gain * (2.0 ** s);
        if (m <= 65535.0) begin
          shift = s;
          multiplier = int'(m);
          if (multiplier < 1) multiplier = 1;
          break;
        end
      end
    endfunction

    // shell sort: the built-in sort of one simulator orders longint as unsigned
    static function void sort_values(ref longint values[]);
      for (int gap = values.size() / 2; gap > 0; gap = gap / 2) begin
        for (int i = gap; i < values.size(); i++) begin
          longint value;
          int k;
          value = values[i];
          k = i;
          while (k >= gap && values[k - gap] > value) begin
            values[k] = values[k - gap];
            k = k - gap;
          end
          values[k] = value;
        end
      end
    endfunction

    // bias that zeros the lower half of the sums, split between distinct values and after rounding
    function int half_zero(ref longint values[], input int target, input int want, output int bias, output int multiplier, output int shift);
      int n;
      int split;
      longint boundary;
      n = values.size();
      sort_values(values);
      scale(values[(n * 3) / 4] - values[n / 2], target, multiplier, shift);
      split = -1;
      for (int i = 1; i < n; i++) begin
        if (values[i] != values[i - 1]) begin
          if (split < 0 || (i > want ? i - want : want - i) < (split > want ? split - want : want - split)) split = i;
        end
      end
      if (split < 0) split = 0;
      boundary = shift > 0 ? 64'sd1 <<< (shift - 1) : 64'sd1;
      boundary = (boundary + multiplier - 1) / multiplier;
      bias = int'(ire_model::sat24(boundary - values[split]));
      return split;
    endfunction

    function void smooth_image(ref bit [127:0] image[], input int width, int height);
      int grid[4][13][CIN];
      for (int gy = 0; gy < 4; gy++) begin
        for (int gx = 0; gx < 13; gx++) begin
          for (int c = 0; c < CIN; c++) grid[gy][gx][c] = rng.range(0, 255);
        end
      end
      for (int y = 0; y < height; y++) begin
        for (int x = 0; x < width; x++) begin
          bit [127:0] beat;
          int gy;
          int gx;
          int fy;
          int fx;
          gy = (y / 3) % 3;
          fy = y % 3;
          gx = (x / 8) % 12;
          fx = x % 8;
          for (int c = 0; c < CIN; c++) begin
            int top;
            int bottom;
            top = grid[gy][gx][c] * (8 - fx) + grid[gy][gx + 1][c] * fx;
            bottom = grid[gy + 1][gx][c] * (8 - fx) + grid[gy + 1][gx + 1][c] * fx;
            beat[8*c +: 8] = 8'((top * (3 - fy) + bottom * fy + 12) / 24);
          end
          image[y * width + x] = beat;
        end
      end
    endfunction

    function void random_image(ref bit [127:0] image[]);
      foreach (image[i]) image[i] = rng.wide();
    endfunction

    function void random_weights(ire_model model, int low, int high);
      for (int j = 0; j < CEXP; j++) begin
        for (int c = 0; c < CIN; c++) model.we[j][c] = rng.range(low, high);
        for (int k = 0; k < 9; k++) model.tap[j][k] = rng.range(low, high);
        for (int o = 0; o < COUT; o++) model.wp[o][j] = rng.range(low, high);
      end
    endfunction

    // bias that puts the smallest sum at low codes or above, so that no value is zero
    function void lift(ref longint values[], input int low, output int bias, output int multiplier, output int shift);
      longint least;
      sort_values(values);
      scale(values[values.size() - 1] - values[0], 200, multiplier, shift);
      least = ((longint'(low) <<< shift) + multiplier - 1) / multiplier;
      bias = int'(ire_model::sat24(least - values[0]));
    endfunction

    // biases from the layer's own data, for half zeros in E and D over all channels, or for none
    function void tune(ire_model model, ire_layer layer, bit dense = 1'b0);
      int e_act[];
      longint values[];
      int n;
      int zeros;
      n = layer.pixels();
      values = new[n];
      zeros = 0;
      for (int j = 0; j < CEXP; j++) begin
        for (int i = 0; i < n; i++) values[i] = model.expand_sum(layer.pixel[i], j);
        if (dense) lift(values, 20, model.be[j], model.me[j], model.se[j]);
        else zeros += half_zero(values, 110, n * (j + 1) / 2 - zeros, model.be[j], model.me[j], model.se[j]);
      end
      model.expand_all(layer, e_act);
      zeros = 0;
      for (int j = 0; j < CEXP; j++) begin
        for (int y = 0; y < layer.height; y++) begin
          for (int x = 0; x < layer.width; x++) values[y * layer.width + x] = model.depth_sum(e_act, layer.width, layer.height, y, x, j);
        end
        if (dense) lift(values, 20, model.bd[j], model.md[j], model.sd[j]);
        else zeros += half_zero(values, 110, n * (j + 1) / 2 - zeros, model.bd[j], model.md[j], model.sd[j]);
      end
      tune_output(model, layer);
    endfunction

    // output scale from the spread of the projection sums
    function void tune_output(ire_model model, ire_layer layer);
      int e_act[];
      int d_act[];
      longint values[];
      int n;
      n = layer.pixels();
      model.expand_all(layer, e_act);
      model.depth_all(layer, e_act, d_act);
      values = new[n * COUT];
      for (int i = 0; i < n; i++) begin
        for (int o = 0; o < COUT; o++) values[i * COUT + o] = model.project_sum(d_act, i, o);
      end
      sort_values(values);
      for (int o = 0; o < COUT; o++) begin
        model.bo[o] = rng.range(-2000, 2000);
        scale(values[values.size() - 1] - values[0], 200, model.mo[o], model.so[o]);
      end
    endfunction

    // every channel drawn from one of several corners of the arithmetic
    function void corner_params(ire_model model);
      for (int j = 0; j < CEXP; j++) begin
        corner(model.be[j], model.me[j], model.se[j]);
        corner(model.bd[j], model.md[j], model.sd[j]);
      end
      for (int o = 0; o < COUT; o++) corner(model.bo[o], model.mo[o], model.so[o]);
    endfunction

    function void corner(output int bias, output int multiplier, output int shift);
      case (rng.range(0, 7))
        0: begin
          bias = 8388607 - rng.range(0, 3000);
          multiplier = rng.range(1, 8);
          shift = rng.range(16, 20);
        end
        1: begin
          bias = -8388608 + rng.range(0, 3000);
          multiplier = rng.range(1, 8);
          shift = rng.range(16, 20);
        end
        2: begin
          bias = rng.range(-40, 40);
          multiplier = rng.range(0, 3);
          shift = rng.range(0, 3);
        end
        3: begin
          bias = rng.range(-100000, 100000);
          multiplier = 65535;
          shift = rng.range(24, 30);
        end
        4: begin
          bias = rng.range(-100000, 100000);
          multiplier = rng.range(0, 65535);
          shift = rng.range(41, 63);
        end
        default: begin
          bias = rng.range(-30000, 30000);
          multiplier = rng.range(100, 65535);
          shift = rng.range(20, 26);
        end
      endcase
    endfunction
  endclass

endpackage
