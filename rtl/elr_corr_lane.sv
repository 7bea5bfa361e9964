// One correlator lane: delay-chain stage, two-stage multiplier and saturating accumulator.
module elr_corr_lane
  import elr_pkg::*;
(
  input  logic                         clk,
  input  logic                         scan_en,

  // DELAY CHAIN
  input  logic                         chain_shift,   // chain loads at the next edge
  input  logic                         chain_reload,  // that load takes the next lane's shadow
  input  logic                         shadow_load,   // shadow copies the chain at the next edge
  input  logic [2*SCALED_BITS-1:0]     chain_in,      // next lane's chain, or the feed at the last lane
  input  logic [2*SCALED_BITS-1:0]     shadow_in,     // next lane's shadow
  output logic [2*SCALED_BITS-1:0]     chain_out,     // {channel 1, channel 0}
  output logic [2*SCALED_BITS-1:0]     shadow_out,

  // MULTIPLY AND ACCUMULATE
  input  logic                         pipe_enable,   // product and accumulator stages load
  input  logic                         channel,       // chain channel that meets this tap
  input  logic signed [TAP_BITS-1:0]   tap,
  input  logic                         first,         // accumulator loads the product
  input  logic                         result_load,   // result takes the accumulator
  input  logic                         result_shift,  // result takes the next lane's result
  input  logic [ACC_BITS-1:0]          result_in,
  output logic [ACC_BITS-1:0]          result_out
);

  localparam int DIGITS = TAP_BITS / 2;
  localparam int ROW_BITS = SCALED_BITS + 1;

  // Each row's sign bit is inverted, and the constant below puts the sign
  // extensions back, so no row is wider than its digit's product.
  localparam logic [ACC_BITS-1:0] SIGN_CONSTANT = sign_constant();

  function automatic logic [ACC_BITS-1:0] sign_constant();
    logic [ACC_BITS-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (ACC_BITS'(1) << (ROW_BITS - 1 + 2 * digit));
    end
    return total;
  endfunction

  function automatic logic [ACC_BITS-1:0] save_sum_of(input logic [ACC_BITS-1:0] a, input logic [ACC_BITS-1:0] b,
                                                      input logic [ACC_BITS-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [ACC_BITS-1:0] save_carry_of(input logic [ACC_BITS-1:0] a, input logic [ACC_BITS-1:0] b,
                                                        input logic [ACC_BITS-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  localparam logic signed [ACC_BITS-1:0] ACC_MAX = {1'b0, {(ACC_BITS - 1){1'b1}}};
  localparam logic signed [ACC_BITS-1:0] ACC_MIN = {1'b1, {(ACC_BITS - 1){1'b0}}};

  logic chain_clk;
  logic shadow_clk;
  logic pipe_clk;
  logic result_clk;

  logic [2*SCALED_BITS-1:0] chain;
  logic [2*SCALED_BITS-1:0] shadow;

  logic signed [SCALED_BITS-1:0] sample;
  logic [ACC_BITS-1:0]           rows [DIGITS+1];
  logic [ACC_BITS-1:0]           level1 [6];
  logic [ACC_BITS-1:0]           level2 [4];
  logic [ACC_BITS-1:0]           level3 [3];
  logic [ACC_BITS-1:0]           save_sum;
  logic [ACC_BITS-1:0]           save_carry;
  logic [ACC_BITS-1:0]           product_sum;
  logic [ACC_BITS-1:0]           product_carry;
  logic signed [ACC_BITS-1:0]    product;
  logic signed [ACC_BITS-1:0]    accumulator;
  logic signed [ACC_BITS-1:0]    addend;
  logic signed [ACC_BITS:0]      sum;
  logic                          overflow;
  logic [ACC_BITS-1:0]           result;

  // CLOCK GATES
  elr_clock_gate u_chain_gate (
    .clk      (clk),
    .enable   (chain_shift),
    .scan_en  (scan_en),
    .gated_clk(chain_clk)
  );

  elr_clock_gate u_shadow_gate (
    .clk      (clk),
    .enable   (shadow_load),
    .scan_en  (scan_en),
    .gated_clk(shadow_clk)
  );

  elr_clock_gate u_pipe_gate (
    .clk      (clk),
    .enable   (pipe_enable),
    .scan_en  (scan_en),
    .gated_clk(pipe_clk)
  );

  elr_clock_gate u_result_gate (
    .clk      (clk),
    .enable   (result_load | result_shift),
    .scan_en  (scan_en),
    .gated_clk(result_clk)
  );

  // DELAY CHAIN AND SHADOW
  always_ff @(posedge chain_clk) begin
    if (chain_reload) begin
      chain <= shadow_in;
    end else begin
      chain <= chain_in;
    end
  end

  always_ff @(posedge shadow_clk) begin
    shadow <= chain;
  end

  assign chain_out = chain;
  assign shadow_out = shadow;

  // MULTIPLIER
  // Radix-4 digits of the tap select rows of the sample, which a tree of
  // carry-save adders reduces to two rows before the first register. The
  // final add is the second stage.
  assign sample = channel ? chain[2*SCALED_BITS-1:SCALED_BITS] : chain[SCALED_BITS-1:0];

  always_comb begin
    logic [TAP_BITS:0]   bits;
    logic [ROW_BITS-1:0] magnitude;
    logic [ROW_BITS-1:0] row;
    logic                one;
    logic                two;
    logic                negative;

    bits = {tap, 1'b0};
    rows[DIGITS] = SIGN_CONSTANT;
    for (int digit = 0; digit < DIGITS; digit++) begin
      one = bits[2*digit+1] ^ bits[2*digit];
      two = (bits[2*digit+2] & ~bits[2*digit+1] & ~bits[2*digit])
          | (~bits[2*digit+2] & bits[2*digit+1] & bits[2*digit]);
      negative = bits[2*digit+2];
      magnitude = ({ROW_BITS{one}} & {sample[SCALED_BITS-1], sample})
                | ({ROW_BITS{two}} & {sample, 1'b0});
      row = magnitude ^ {ROW_BITS{negative}};
      row[ROW_BITS-1] = ~row[ROW_BITS-1];
      rows[digit] = ACC_BITS'(row) << (2 * digit);
      rows[DIGITS][2*digit] = negative;
    end
  end

  // Carry-save tree, nine rows to two
  always_comb begin
    for (int group = 0; group < 3; group++) begin
      level1[2*group] = save_sum_of(rows[3*group], rows[3*group+1], rows[3*group+2]);
      level1[2*group+1] = save_carry_of(rows[3*group], rows[3*group+1], rows[3*group+2]);
    end
    for (int group = 0; group < 2; group++) begin
      level2[2*group] = save_sum_of(level1[3*group], level1[3*group+1], level1[3*group+2]);
      level2[2*group+1] = save_carry_of(level1[3*group], level1[3*group+1], level1[3*group+2]);
    end
    level3[0] = save_sum_of(level2[0], level2[1], level2[2]);
    level3[1] = save_carry_of(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    save_sum = save_sum_of(level3[0], level3[1], level3[2]);
    save_carry = save_carry_of(level3[0], level3[1], level3[2]);
  end

  always_ff @(posedge pipe_clk) begin
    product_sum <= save_sum;
    product_carry <= save_carry;
  end

  always_ff @(posedge pipe_clk) begin
    product <= product_sum + product_carry;
  end

  // ACCUMULATOR
  assign addend = first ? '0 : accumulator;
  assign sum = {addend[ACC_BITS-1], addend} + {product[ACC_BITS-1], product};
  assign overflow = sum[ACC_BITS] != sum[ACC_BITS-1];

  always_ff @(posedge pipe_clk) begin
    if (overflow) begin
      accumulator <= sum[ACC_BITS] ? ACC_MIN : ACC_MAX;
    end else begin
      accumulator <= sum[ACC_BITS-1:0];
    end
  end

  // RESULT
  always_ff @(posedge result_clk) begin
    if (result_load) begin
      result <= accumulator;
    end else begin
      result <= result_in;
    end
  end

  assign result_out = result;

endmodule
