`timescale 1ps / 1ps

module top_requant_tb;

  localparam int VECTORS = 20000;
  localparam int LATENCY = 5;

  logic        clk = 1'b0;
  logic [23:0] sum;
  logic [23:0] bias;
  logic [15:0] multiplier;
  logic [5:0]  shift;
  logic [7:0]  residual;
  logic [8:0]  zero_offset;
  logic [7:0]  result;

  int          sums [VECTORS];
  int          biases [VECTORS];
  int          multipliers [VECTORS];
  int          shifts [VECTORS];
  int          residuals [VECTORS];
  int          errors = 0;
  int          checked = 0;
  int          clipped_low = 0;
  int          clipped_high = 0;

  always #470 clk = ~clk;

  ire_requant_lane u_lane (
    .clk         (clk),
    .sum         (sum),
    .bias        (bias),
    .multiplier  (multiplier),
    .shift       (shift),
    .residual    (residual),
    .zero_offset (zero_offset),
    .result      (result)
  );

  function automatic int reference(int s, int b, int m, int sh, int r, int output_zero, int residual_zero);
    longint accumulator;
    longint product;
    longint rounded;
    longint total;
    accumulator = longint'(s) + longint'(b);
    if (accumulator > 8388607) accumulator = 8388607;
    if (accumulator < -8388608) accumulator = -8388608;
    product = accumulator * longint'(m);
    rounded = product + ((sh > 0) ? (longint'(1) <<< (sh - 1)) : 0);
    total = (rounded >>> sh) + output_zero + r - residual_zero;
    if (total < 0) return 0;
    if (total > 255) return 255;
    return int'(total);
  endfunction

  function automatic int signed24();
    return $signed(24'($urandom()));
  endfunction

  task automatic run(input int output_zero, input int residual_zero, input int kind);
    for (int i = 0; i < VECTORS; i++) begin
      case (kind)
        0: begin
          sums[i] = signed24();
          biases[i] = signed24();
          multipliers[i] = $urandom_range(0, 65535);
          shifts[i] = $urandom_range(0, 63);
        end
        1: begin
          sums[i] = $urandom_range(0, 200000) - 100000;
          biases[i] = $urandom_range(0, 20000) - 10000;
          multipliers[i] = $urandom_range(0, 65535);
          shifts[i] = $urandom_range(14, 26);
        end
        default: begin
          sums[i] = ($urandom_range(0, 1) == 1) ? 8388607 - $urandom_range(0, 3) : -8388608 + $urandom_range(0, 3);
          biases[i] = ($urandom_range(0, 1) == 1) ? 8388607 : -8388608;
          multipliers[i] = ($urandom_range(0, 1) == 1) ? 65535 : $urandom_range(0, 2);
          shifts[i] = $urandom_range(36, 41) * $urandom_range(0, 1) + $urandom_range(0, 1);
        end
      endcase
      residuals[i] = $urandom_range(0, 255);
    end

    zero_offset = 9'(output_zero - residual_zero);
    for (int cycle = 0; cycle < VECTORS + LATENCY + 1; cycle++) begin
      @(posedge clk);
      if (cycle >= LATENCY + 1) begin
        int index;
        int expected;
        index = cycle - LATENCY - 1;
        expected = reference(sums[index], biases[index], multipliers[index], shifts[index], residuals[index],
                             output_zero, residual_zero);
        checked++;
        if (expected == 0) clipped_low++;
        if (expected == 255) clipped_high++;
        if (result !== 8'(expected)) begin
          errors++;
          if (errors < 10) begin
            $error("sum %0d bias %0d M %0d S %0d R %0d zo %0d zr %0d: %0d, expected %0d", sums[index], biases[index],
                   multipliers[index], shifts[index], residuals[index], output_zero, residual_zero, result, expected);
          end
        end
      end
      if (cycle < VECTORS) begin
        sum        <= 24'(sums[cycle]);
        bias       <= 24'(biases[cycle]);
        multiplier <= 16'(multipliers[cycle]);
        shift      <= 6'(shifts[cycle]);
      end
      if ((cycle >= 3) && (cycle - 3 < VECTORS)) begin
        residual <= 8'(residuals[cycle - 3]);
      end
    end
  endtask

  initial begin
    run(0, 0, 0);
    run(128, 3, 1);
    run(0, 255, 1);
    run(255, 0, 1);
    run(77, 200, 2);
    run(17, 99, 1);
    if (errors == 0 && clipped_low > 0 && clipped_high > 0 && checked > clipped_low + clipped_high) begin
      $display("top_requant_tb: PASS, %0d results, %0d at 0, %0d at 255", checked, clipped_low, clipped_high);
    end else begin
      $display("top_requant_tb: FAIL, %0d errors in %0d results, %0d at 0, %0d at 255", errors, checked, clipped_low,
               clipped_high);
    end
    $finish;
  end

endmodule
