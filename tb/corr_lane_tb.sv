`timescale 1ns / 1ps

module corr_lane_tb;
  import elr_pkg::*;

  localparam real CLK_PERIOD = 6.666;
  localparam int SHOWN = 10;                 // mismatches printed in full
  localparam longint ACC_LIMIT = 64'sd1 <<< (ACC_BITS - 1);
  localparam logic signed [SCALED_BITS-1:0] SAMPLE_MIN = {1'b1, {(SCALED_BITS - 1){1'b0}}};
  localparam logic signed [SCALED_BITS-1:0] SAMPLE_MAX = {1'b0, {(SCALED_BITS - 1){1'b1}}};
  localparam logic signed [TAP_BITS-1:0] TAP_MIN = {1'b1, {(TAP_BITS - 1){1'b0}}};
  localparam logic signed [TAP_BITS-1:0] TAP_MAX = {1'b0, {(TAP_BITS - 1){1'b1}}};

  typedef enum int {PASS_RANDOM, PASS_EXTREME, PASS_HIGH, PASS_LOW} pass_kind_t;

  int cycles = 20000;

  // CLOCK
  logic clk = 0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // DEVICE
  logic                        chain_shift = 0;
  logic                        chain_reload = 0;
  logic                        shadow_load = 0;
  logic [2*SCALED_BITS-1:0]    chain_in = '0;
  logic [2*SCALED_BITS-1:0]    shadow_in = '0;
  logic [2*SCALED_BITS-1:0]    chain_out;
  logic [2*SCALED_BITS-1:0]    shadow_out;
  logic                        pipe_enable = 0;
  logic                        channel = 0;
  logic signed [TAP_BITS-1:0]  tap = '0;
  logic                        first = 0;
  logic                        result_load = 0;
  logic                        result_shift = 0;
  logic [ACC_BITS-1:0]         result_in = '0;
  logic [ACC_BITS-1:0]         result_out;

  elr_corr_lane dut (
    .clk         (clk),
    .scan_en     (1'b0),
    .chain_shift (chain_shift),
    .chain_reload(chain_reload),
    .shadow_load (shadow_load),
    .chain_in    (chain_in),
    .shadow_in   (shadow_in),
    .chain_out   (chain_out),
    .shadow_out  (shadow_out),
    .pipe_enable (pipe_enable),
    .channel     (channel),
    .tap         (tap),
    .first       (first),
    .result_load (result_load),
    .result_shift(result_shift),
    .result_in   (result_in),
    .result_out  (result_out)
  );

  // REFERENCE
  // The lane holds no reset, so each register of the reference carries a
  // flag that is set once the register holds a known value.
  logic [2*SCALED_BITS-1:0] chain_model;
  logic [2*SCALED_BITS-1:0] shadow_model;
  longint                   stage_model;        // first multiplier register, as one value
  longint                   product_model;
  longint                   accumulator_model;
  longint                   result_model;
  bit chain_known, shadow_known, stage_known, product_known, accumulator_known, result_known;
  bit result_written;

  int high_limits;
  int low_limits;

  function automatic longint signed_sample(input logic [2*SCALED_BITS-1:0] chain, input logic select);
    logic signed [SCALED_BITS-1:0] word;
    word = select ? chain[2*SCALED_BITS-1:SCALED_BITS] : chain[SCALED_BITS-1:0];
    return longint'(word);
  endfunction

  function automatic longint saturated(input longint total);
    if (total >= ACC_LIMIT) return ACC_LIMIT - 1;
    if (total < -ACC_LIMIT) return -ACC_LIMIT;
    return total;
  endfunction

  // Register updates
  always @(posedge clk) begin
    longint total;
    bit     total_known;

    if (chain_shift) begin
      chain_model <= chain_reload ? shadow_in : chain_in;
      chain_known <= 1'b1;
    end

    if (shadow_load) begin
      shadow_model <= chain_model;
      shadow_known <= chain_known;
    end

    if (pipe_enable) begin
      total = first ? product_model : accumulator_model + product_model;
      total_known = product_known && (first || accumulator_known);
      if (total_known && total >= ACC_LIMIT) high_limits++;
      if (total_known && total < -ACC_LIMIT) low_limits++;
      stage_model <= signed_sample(chain_model, channel) * longint'(tap);
      stage_known <= chain_known;
      product_model <= stage_model;
      product_known <= stage_known;
      accumulator_model <= saturated(total);
      accumulator_known <= total_known;
    end

    result_written <= result_load || result_shift;
    if (result_load) begin
      result_model <= accumulator_model;
      result_known <= accumulator_known;
    end else if (result_shift) begin
      result_model <= longint'($signed(result_in));
      result_known <= 1'b1;
    end
  end

  // CHECKS
  int checked;
  int failed;

  function automatic void mismatch(input string name, input logic [63:0] seen, input logic [63:0] expected);
    failed++;
    if (failed <= SHOWN) $error("%t: %s is %h, expected %h", $realtime, name, seen, expected);
  endfunction

  task automatic check_outputs();
    logic [ACC_BITS-1:0] expected_result;

    if (chain_known && chain_out !== chain_model) mismatch("chain_out", 64'(chain_out), 64'(chain_model));
    if (shadow_known && shadow_out !== shadow_model) mismatch("shadow_out", 64'(shadow_out), 64'(shadow_model));
    if (result_known) begin
      expected_result = ACC_BITS'(result_model);
      if (result_out !== expected_result) mismatch("result_out", 64'(result_out), 64'(expected_result));
      if (result_written) checked++;
    end
  endtask

  // STIMULUS
  pass_kind_t pass_kind;
  int         pass_left;
  logic signed [TAP_BITS-1:0] pass_tap;

  function automatic logic signed [SCALED_BITS-1:0] sample_value(input bit extreme);
    case (extreme ? $urandom_range(5) : 5)
      0: return SAMPLE_MIN;
      1: return SAMPLE_MAX;
      2: return -1;
      3: return 0;
      4: return 1;
      default: return SCALED_BITS'($urandom);
    endcase
  endfunction

  function automatic logic signed [TAP_BITS-1:0] tap_value(input bit extreme);
    case (extreme ? $urandom_range(5) : 5)
      0: return TAP_MIN;
      1: return TAP_MAX;
      2: return -1;
      3: return 0;
      4: return 1;
      default: return TAP_BITS'($urandom);
    endcase
  endfunction

  // A pass starts with first at its first enabled slot. The HIGH and LOW
  // passes repeat the largest product of one sign, so the accumulator
  // reaches its limit within three slots.
  task automatic start_pass();
    case ($urandom_range(9))
      0, 1, 2, 3: pass_kind = PASS_RANDOM;
      4, 5, 6: pass_kind = PASS_EXTREME;
      7, 8: pass_kind = PASS_HIGH;
      default: pass_kind = PASS_LOW;
    endcase
    pass_left = pass_kind inside {PASS_HIGH, PASS_LOW} ? $urandom_range(2, 12) : $urandom_range(1, 16);
    pass_tap = pass_kind == PASS_HIGH ? TAP_MIN : TAP_MAX;
  endtask

  task automatic drive_cycle();
    bit extreme;
    logic [SCALED_BITS-1:0] word_0;
    logic [SCALED_BITS-1:0] word_1;

    extreme = pass_kind != PASS_RANDOM;

    // Delay chain and shadow
    if (pass_kind inside {PASS_HIGH, PASS_LOW}) begin
      word_0 = SAMPLE_MIN;
      word_1 = SAMPLE_MIN;
      chain_shift = 1'b1;
      chain_reload = 1'b0;
    end else begin
      word_0 = sample_value(extreme);
      word_1 = sample_value(extreme);
      chain_shift = $urandom_range(3) != 0;
      chain_reload = $urandom_range(7) == 0;
    end
    chain_in = {word_1, word_0};
    shadow_in = {sample_value(extreme), sample_value(extreme)};
    shadow_load = $urandom_range(7) == 0;

    // Multiplier and accumulator
    pipe_enable = $urandom_range(4) != 0;
    channel = $urandom_range(1);
    tap = pass_kind inside {PASS_HIGH, PASS_LOW} ? pass_tap : tap_value(extreme);
    first = 1'b0;
    if (pipe_enable) begin
      if (pass_left == 0) begin
        start_pass();
        first = 1'b1;
      end
      pass_left--;
    end else begin
      first = $urandom_range(3) == 0;
    end

    // Result shift chain
    result_load = $urandom_range(4) == 0;
    result_shift = $urandom_range(3) == 0;
    result_in = {$urandom, $urandom};
  endtask

  // RUN
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    $timeformat(-9, 3, " ns", 0);
    pass_left = 0;
    pass_kind = PASS_RANDOM;

    repeat (cycles) begin
      @(negedge clk);
      check_outputs();
      drive_cycle();
    end
    @(negedge clk);
    check_outputs();

    $display("corr_lane: accumulator limits reached %0d times high, %0d times low", high_limits, low_limits);
    if (high_limits == 0 || low_limits == 0) begin
      failed++;
      $error("the accumulator never reached one of its limits");
    end
    if (checked < cycles / 4) begin
      failed++;
      $error("only %0d results checked in %0d cycles", checked, cycles);
    end
    $display("corr_lane: %0d results checked, %0d failed", checked, failed);
    if (failed != 0) $fatal(1, "corr_lane: %0d failures", failed);
    $finish;
  end

endmodule
