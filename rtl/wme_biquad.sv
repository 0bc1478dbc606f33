// Biquad section in transposed direct form II, with separate state for the two interleaved slots.
// The feed-forward products are formed ahead of the loop, and stage B adds b0*x to the slot's
// carry-save s1, rounds and saturates, so y is registered four cycles after x arrives. In the cycle
// after y, stage A compresses -a1*y, b1*x and s2 into the slot's next s1 pair, and next to it
// -a2*y and b2*x are compressed into the slot's next s2 pair. Both feedback coefficients are Booth
// recoded once per slot, when its settings are applied, and every select by slot is made a cycle
// ahead into registers, so that no multiply and neither loop stage starts with one.
module wme_biquad
  import wme_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  slot_cfg_t          cfg0,
  input  slot_cfg_t          cfg1,
  input  logic [1:0]         slot_clear,
  input  logic               arith_valid,
  input  logic               arith_slot,
  input  logic signed [17:0] arith_data,
  input  logic               arith_ovf,
  output logic               bq_valid,
  output logic               bq_slot,
  output logic signed [17:0] bq_data,
  output logic               bq_ovf
);

  localparam int WIDTH = 38;

  // radix-4 Booth digit set of an 18-bit multiplier
  typedef struct packed {
    logic [8:0] neg;
    logic [8:0] two;
    logic [8:0] one;
  } booth_t;

  // Digits of value, or of -value when negate is set. A zero digit may carry neg, which the
  // row encoding below turns into an all-ones row plus one, so it still adds nothing.
  function automatic booth_t booth_recode(input logic [17:0] value, input logic negate);
    logic [18:0] bits;
    logic [8:0] one;
    logic [8:0] two;
    logic [8:0] neg;
    booth_t digits;
    bits = {value, 1'b0};
    for (int i = 0; i < 9; i++) begin
      one[i] = bits[2*i+1] ^ bits[2*i];
      two[i] = (bits[2*i+2] & ~bits[2*i+1] & ~bits[2*i]) | (~bits[2*i+2] & bits[2*i+1] & bits[2*i]);
      neg[i] = bits[2*i+2] ^ negate;
    end
    digits.one = one;
    digits.two = two;
    digits.neg = neg;
    return digits;
  endfunction

  // Each row carries its sign bit inverted and so adds 2^18 at its weight. The bias takes that off.
  function automatic logic [WIDTH-1:0] booth_bias();
    logic [WIDTH-1:0] bias;
    bias = '0;
    for (int i = 0; i < 9; i++) begin
      bias = bias - (WIDTH'(1) << (18 + 2 * i));
    end
    return bias;
  endfunction

  localparam logic [WIDTH-1:0] BOOTH_BIAS = booth_bias();

  // Last row: the bias, with the +1 of a negative top row in bit 16, which is zero there
  function automatic logic [WIDTH-1:0] booth_last_row(input booth_t digits);
    return BOOTH_BIAS | (WIDTH'(digits.neg[8]) << 16);
  endfunction

  // Partial product rows of digits times multiplicand. The +1 of a negative row goes into a free
  // low bit of the next row.
  function automatic logic [9:0][WIDTH-1:0] booth_rows(input booth_t digits, input logic [17:0] multiplicand);
    logic [8:0] one;
    logic [8:0] two;
    logic [8:0] neg;
    logic [18:0] single;
    logic [18:0] double;
    logic [18:0] row;
    logic [9:0][WIDTH-1:0] rows;
    one = digits.one;
    two = digits.two;
    neg = digits.neg;
    single = {multiplicand[17], multiplicand};
    double = {multiplicand, 1'b0};
    for (int i = 0; i < 9; i++) begin
      row = (({19{one[i]}} & single) | ({19{two[i]}} & double)) ^ {19{neg[i]}};
      rows[i] = WIDTH'({~row[18], row[17:0]}) << (2 * i);
    end
    for (int i = 1; i < 9; i++) begin
      rows[i] = rows[i] | (WIDTH'(neg[i-1]) << (2 * i - 2));
    end
    rows[9] = booth_last_row(digits);
    return rows;
  endfunction

  // Kogge-Stone adder, written out so that synthesis starts from a shallow carry tree
  function automatic logic [WIDTH-1:0] prefix_add(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b);
    logic [WIDTH-1:0] propagate;
    logic [WIDTH-1:0] group_generate;
    logic [WIDTH-1:0] group_propagate;
    propagate = a ^ b;
    group_generate = a & b;
    group_propagate = propagate;
    for (int span = 1; span < WIDTH; span = span * 2) begin
      group_generate = group_generate | (group_propagate & (group_generate << span));
      group_propagate = group_propagate & (group_propagate << span);
    end
    return propagate ^ (group_generate << 1);
  endfunction

  // rounding constant of r = (w + 2^15) >> 16, added to b0*x
  localparam logic [WIDTH-1:0] ROUND = WIDTH'(1) << 15;

  slot_cfg_t [1:0] cfg;

  assign cfg = {cfg1, cfg0};

  // Pipeline tags
  // keep holds the valid registers' names in the flat netlist, where the gates' enable ports
  // would otherwise name them.
  (* keep *)
  logic valid1;
  (* keep *)
  logic valid2;
  (* keep *)
  logic valid3;
  logic slot1;
  logic slot2;
  logic slot3;
  logic ovf1;
  logic ovf2;
  logic ovf3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      bq_valid <= 1'b0;
    end else begin
      valid1 <= arith_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      bq_valid <= valid3;
    end
  end

  always_ff @(posedge clk) begin
    slot1 <= arith_slot;
    slot2 <= slot1;
    slot3 <= slot2;
    bq_slot <= slot3;
  end

  // Stage clocks
  // A stage's registers hold through a bubble. They feed only the next stage, the slot state and
  // the s1 bypass, and the last two take stage A's result only on bq_valid.
  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;
  logic stage4_clk;

  wme_clock_gate u_stage1_gate (
    .clk     (clk),
    .enable  (arith_valid),
    .scan_en (scan_en),
    .gclk    (stage1_clk)
  );

  wme_clock_gate u_stage2_gate (
    .clk     (clk),
    .enable  (valid1),
    .scan_en (scan_en),
    .gclk    (stage2_clk)
  );

  wme_clock_gate u_stage3_gate (
    .clk     (clk),
    .enable  (valid2),
    .scan_en (scan_en),
    .gclk    (stage3_clk)
  );

  wme_clock_gate u_stage4_gate (
    .clk     (clk),
    .enable  (valid3),
    .scan_en (scan_en),
    .gclk    (stage4_clk)
  );

  // Overflow flags
  always_ff @(posedge stage1_clk) begin
    ovf1 <= arith_ovf;
  end

  always_ff @(posedge stage2_clk) begin
    ovf2 <= ovf1;
  end

  always_ff @(posedge stage3_clk) begin
    ovf3 <= ovf2;
  end

  // Sample pipeline, Booth recoded in the cycle before each multiply. b1 and b2 take their own
  // copies of the digits, each of which feeds 19 row bits. Synthesis merges equal flops, so every
  // copy in this module is marked keep.
  logic [17:0] x1;
  logic [17:0] x2;
  booth_t x1_digits;
  booth_t x3_digits_b1;
  booth_t x3_digits_b2;

  always_ff @(posedge stage1_clk) begin
    x1 <= arith_data;
    x1_digits <= booth_recode(arith_data, 1'b0);
  end

  always_ff @(posedge stage2_clk) begin
    x2 <= x1;
  end

  (* keep *)
  always_ff @(posedge stage3_clk) begin
    x3_digits_b1 <= booth_recode(x2, 1'b0);
  end

  (* keep *)
  always_ff @(posedge stage3_clk) begin
    x3_digits_b2 <= booth_recode(x2, 1'b0);
  end

  // Feed-forward coefficients, selected by slot a cycle ahead. With the filter off, b0 is forced
  // to 1.0 and every other coefficient to 0, so y equals x, the state stays 0 and nothing saturates.
  slot_cfg_t cfg_at0;
  slot_cfg_t cfg_at2;
  logic [17:0] b0_at1;
  logic [17:0] b1_at3;
  logic [17:0] b2_at3;

  assign cfg_at0 = cfg[arith_slot];
  assign cfg_at2 = cfg[slot2];

  always_ff @(posedge stage1_clk) begin
    b0_at1 <= cfg_at0.filter ? cfg_at0.b0 : 18'h10000;
  end

  always_ff @(posedge stage3_clk) begin
    b1_at3 <= cfg_at2.filter ? cfg_at2.b1 : 18'h0;
    b2_at3 <= cfg_at2.filter ? cfg_at2.b2 : 18'h0;
  end

  // b0*x, compressed in the second cycle and added in the third
  logic [10:0][WIDTH-1:0] b0_rows;
  logic [WIDTH-1:0] b0_sum;
  logic [WIDTH-1:0] b0_carry;
  logic [35:0] b0_sum2;
  logic [35:0] b0_carry2;
  logic [35:0] b0x3;

  assign b0_rows = {booth_rows(x1_digits, b0_at1), ROUND};

  wme_biquad_csa #(
    .ROWS  (11),
    .WIDTH (WIDTH)
  ) u_b0_tree (
    .rows  (b0_rows),
    .sum   (b0_sum),
    .carry (b0_carry)
  );

  always_ff @(posedge stage2_clk) begin
    b0_sum2 <= b0_sum[35:0];
    b0_carry2 <= b0_carry[35:0];
  end

  always_ff @(posedge stage3_clk) begin
    b0x3 <= 36'(prefix_add(WIDTH'(b0_sum2), WIDTH'(b0_carry2)));
  end

  // b1*x and b2*x, compressed in the fourth cycle and kept as pairs for stage A and the a2 term
  logic [9:0][WIDTH-1:0] b1_rows;
  logic [9:0][WIDTH-1:0] b2_rows;
  logic [WIDTH-1:0] b1_sum;
  logic [WIDTH-1:0] b1_carry;
  logic [WIDTH-1:0] b2_sum;
  logic [WIDTH-1:0] b2_carry;
  logic [WIDTH-1:0] b1_sum4;
  logic [WIDTH-1:0] b1_carry4;
  logic [WIDTH-1:0] b2_sum4;
  logic [WIDTH-1:0] b2_carry4;

  assign b1_rows = booth_rows(x3_digits_b1, b1_at3);
  assign b2_rows = booth_rows(x3_digits_b2, b2_at3);

  wme_biquad_csa #(
    .ROWS  (10),
    .WIDTH (WIDTH)
  ) u_b1_tree (
    .rows  (b1_rows),
    .sum   (b1_sum),
    .carry (b1_carry)
  );

  wme_biquad_csa #(
    .ROWS  (10),
    .WIDTH (WIDTH)
  ) u_b2_tree (
    .rows  (b2_rows),
    .sum   (b2_sum),
    .carry (b2_carry)
  );

  always_ff @(posedge stage4_clk) begin
    b1_sum4 <= b1_sum;
    b1_carry4 <= b1_carry;
    b2_sum4 <= b2_sum;
    b2_carry4 <= b2_carry;
  end

  // Slot state behind clock gates. The s1 and s2 pairs load on the slot's own steps and clear on
  // slot_clear, which also loads the feedback digits.
  logic [WIDTH-1:0] s1_next_sum;
  logic [WIDTH-1:0] s1_next_carry;
  logic [WIDTH-1:0] s2_next_sum;
  logic [WIDTH-1:0] s2_next_carry;

  for (genvar k = 0; k < 2; k++) begin : g_slot
    logic clear;
    logic load;
    logic digits_clk;
    logic state_clk;
    booth_t a1_digits;
    booth_t a2_digits;
    logic [WIDTH-1:0] s1_sum;
    logic [WIDTH-1:0] s1_carry;
    logic [WIDTH-1:0] s2_sum;
    logic [WIDTH-1:0] s2_carry;

    assign clear = slot_clear[k];
    assign load = bq_valid && bq_slot == k;

    wme_clock_gate u_digits_gate (
      .clk     (clk),
      .enable  (clear),
      .scan_en (scan_en),
      .gclk    (digits_clk)
    );

    wme_clock_gate u_state_gate (
      .clk     (clk),
      .enable  (load || clear),
      .scan_en (scan_en),
      .gclk    (state_clk)
    );

    // feedback coefficients negated and recoded once, from the settings just applied
    always_ff @(posedge digits_clk) begin
      a1_digits <= booth_recode(cfg[k].filter ? cfg[k].a1 : 18'h0, 1'b1);
      a2_digits <= booth_recode(cfg[k].filter ? cfg[k].a2 : 18'h0, 1'b1);
    end

    always_ff @(posedge state_clk) begin
      s1_sum <= clear ? '0 : s1_next_sum;
      s1_carry <= clear ? '0 : s1_next_carry;
      s2_sum <= clear ? '0 : s2_next_sum;
      s2_carry <= clear ? '0 : s2_next_carry;
    end
  end

  // s1 of the coming stage B, selected by slot2 a cycle ahead. A valid stage A writes the s1 of
  // the slot that stage B takes next, since slots alternate, so its new pair is taken in place of
  // the stored one. A clear comes only with the slot drained, so no valid step reads the pair
  // stored before it.
  logic [WIDTH-1:0] s1_sum_at3;
  logic [WIDTH-1:0] s1_carry_at3;

  always_ff @(posedge stage3_clk) begin
    s1_sum_at3 <= bq_valid ? s1_next_sum : (slot2 ? g_slot[1].s1_sum : g_slot[0].s1_sum);
    s1_carry_at3 <= bq_valid ? s1_next_carry : (slot2 ? g_slot[1].s1_carry : g_slot[0].s1_carry);
  end

  // Stage B: w = b0*x + s1, round, saturate. The top five bits of w are added for both values of
  // the carry into bit 33, so that the saturation test waits only for that carry. y[17] is w[37]
  // in either case, because w[37:33] are equal when y is not saturated.
  logic [WIDTH-1:0] b0x_wide;
  logic [WIDTH-1:0] w_sum;
  logic [WIDTH-1:0] w_majority;
  logic [WIDTH-1:0] w_carry;
  logic [33:0] w_low;
  logic [4:0] w_high0;
  logic [4:0] w_high1;
  logic saturated0;
  logic saturated1;
  logic [4:0] w_high;
  logic saturated;
  logic [17:0] y;

  assign b0x_wide = {{(WIDTH - 36){b0x3[35]}}, b0x3};
  assign w_sum = s1_sum_at3 ^ s1_carry_at3 ^ b0x_wide;
  assign w_majority = (s1_sum_at3 & s1_carry_at3) | (s1_sum_at3 & b0x_wide) | (s1_carry_at3 & b0x_wide);
  assign w_carry = {w_majority[WIDTH-2:0], 1'b0};
  assign w_low = 34'(prefix_add({5'b0, w_sum[32:0]}, {5'b0, w_carry[32:0]}));
  assign w_high0 = w_sum[WIDTH-1:33] + w_carry[WIDTH-1:33];
  assign w_high1 = w_sum[WIDTH-1:33] + w_carry[WIDTH-1:33] + 5'd1;
  assign saturated0 = (w_high0 != '0) && (w_high0 != '1);
  assign saturated1 = (w_high1 != '0) && (w_high1 != '1);
  assign w_high = w_low[33] ? w_high1 : w_high0;
  assign saturated = w_low[33] ? saturated1 : saturated0;
  assign y[17] = w_high[4];
  assign y[16:0] = saturated ? {17{~w_high[4]}} : w_low[32:16];

  // Copies of y, one for each multiplier of stage A, and bq_data for the output only
  logic [17:0] y_a1;
  logic [17:0] y_a2;

  (* keep *)
  always_ff @(posedge stage4_clk) begin
    bq_data <= y;
  end

  (* keep *)
  always_ff @(posedge stage4_clk) begin
    y_a1 <= y;
  end

  (* keep *)
  always_ff @(posedge stage4_clk) begin
    y_a2 <= y;
  end

  always_ff @(posedge stage4_clk) begin
    bq_ovf <= ovf3 | saturated;
  end

  // Slot state of the coming stage A, selected by slot3 a cycle ahead. The digits change only on
  // slot_clear and the s2 pair only on the slot's own steps, at least two cycles apart, and a clear
  // comes only with the slot drained, so these registers are current in every valid stage A.
  // The s2 pair is compressed here with the last row of the a1 rows, which the digits fix, so that
  // stage A reduces 13 rows in five levels rather than 14 in six.
  booth_t a1_ahead;
  logic [2:0][WIDTH-1:0] base_rows;
  logic [WIDTH-1:0] base_sum;
  logic [WIDTH-1:0] base_carry;

  assign a1_ahead = slot3 ? g_slot[1].a1_digits : g_slot[0].a1_digits;
  assign base_rows[2] = booth_last_row(a1_ahead);
  assign base_rows[1] = slot3 ? g_slot[1].s2_sum : g_slot[0].s2_sum;
  assign base_rows[0] = slot3 ? g_slot[1].s2_carry : g_slot[0].s2_carry;

  wme_biquad_csa #(
    .ROWS  (3),
    .WIDTH (WIDTH)
  ) u_base_tree (
    .rows  (base_rows),
    .sum   (base_sum),
    .carry (base_carry)
  );

  booth_t a1_at_y;
  booth_t a2_at_y;
  logic [WIDTH-1:0] base_sum_at_y;
  logic [WIDTH-1:0] base_carry_at_y;

  always_ff @(posedge stage4_clk) begin
    a1_at_y <= a1_ahead;
    a2_at_y <= slot3 ? g_slot[1].a2_digits : g_slot[0].a2_digits;
    base_sum_at_y <= base_sum;
    base_carry_at_y <= base_carry;
  end

  // Stage A: s1 = b1*x - a1*y + s2, as a carry-save pair
  logic [9:0][WIDTH-1:0] a1_rows;
  logic [12:0][WIDTH-1:0] s1_rows;

  assign a1_rows = booth_rows(a1_at_y, y_a1);
  assign s1_rows = {a1_rows[8:0], b1_sum4, b1_carry4, base_sum_at_y, base_carry_at_y};

  wme_biquad_csa #(
    .ROWS  (13),
    .WIDTH (WIDTH)
  ) u_s1_tree (
    .rows  (s1_rows),
    .sum   (s1_next_sum),
    .carry (s1_next_carry)
  );

  // a2 term, s2 = b2*x - a2*y, formed next to stage A in the same cycle. Stage A takes s2 as rows
  // of its own, so s2 stays a carry-save pair and needs no adder.
  logic [11:0][WIDTH-1:0] s2_rows;

  assign s2_rows = {booth_rows(a2_at_y, y_a2), b2_sum4, b2_carry4};

  wme_biquad_csa #(
    .ROWS  (12),
    .WIDTH (WIDTH)
  ) u_s2_tree (
    .rows  (s2_rows),
    .sum   (s2_next_sum),
    .carry (s2_next_carry)
  );

endmodule
