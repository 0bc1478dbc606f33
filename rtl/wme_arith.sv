// Arithmetic unit: sum, difference or product of the two interpolated samples, or source 0 alone,
// then gain, offset and saturation to 18 bits. Each multiply is a radix-4 Booth array reduced to a
// carry-save pair in one stage and resolved by a single adder in the next, so every operation takes
// four stages. The slot's gain digits and offset are registered in stage 2, ahead of their multiply.
// Each stage's data registers sit below a clock gate opened by the valid bit of the stage before.
module wme_arith
  import wme_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  slot_cfg_t          cfg0,
  input  slot_cfg_t          cfg1,
  // verilator lint_on UNUSEDSIGNAL
  input  logic               interp_valid,
  input  logic               interp_slot,
  input  logic signed [15:0] interp_a,
  input  logic signed [15:0] interp_b,
  input  logic               ovf_a,
  input  logic               ovf_b,
  output logic               arith_valid,
  output logic               arith_slot,
  output logic signed [17:0] arith_data,
  output logic               arith_ovf
);

  // Valid and slot tags along the stages
  logic [3:1] valid;
  logic [3:1] slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid       <= '0;
      slot        <= '0;
      arith_valid <= 1'b0;
      arith_slot  <= 1'b0;
    end else begin
      valid       <= {valid[2:1], interp_valid};
      slot        <= {slot[2:1], interp_slot};
      arith_valid <= valid[3];
      arith_slot  <= slot[3];
    end
  end

  // Stage clocks
  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;
  logic stage4_clk;

  wme_clock_gate u_stage1_gate (
    .clk     (clk),
    .enable  (interp_valid),
    .scan_en (scan_en),
    .gclk    (stage1_clk)
  );

  wme_clock_gate u_stage2_gate (
    .clk     (clk),
    .enable  (valid[1]),
    .scan_en (scan_en),
    .gclk    (stage2_clk)
  );

  wme_clock_gate u_stage3_gate (
    .clk     (clk),
    .enable  (valid[2]),
    .scan_en (scan_en),
    .gclk    (stage3_clk)
  );

  wme_clock_gate u_stage4_gate (
    .clk     (clk),
    .enable  (valid[3]),
    .scan_en (scan_en),
    .gclk    (stage4_clk)
  );

  // Carry-save helpers, on rows wide enough for both products
  localparam int W = 33;

  typedef logic [W-1:0] row_t;

  function automatic row_t booth_row(input logic signed [16:0] multiplicand, input logic [2:0] window);
    row_t magnitude;
    case (window)
      3'b001, 3'b010, 3'b101, 3'b110: magnitude = W'(multiplicand);
      3'b011, 3'b100:                 magnitude = W'(multiplicand) << 1;
      default:                        magnitude = '0;
    endcase
    return window[2] ? ~magnitude : magnitude;
  endfunction

  function automatic row_t digit_row(input logic signed [16:0] multiplicand, input logic one, input logic two,
                                     input logic negative);
    row_t magnitude;
    if (one) begin
      magnitude = W'(multiplicand);
    end else if (two) begin
      magnitude = W'(multiplicand) << 1;
    end else begin
      magnitude = '0;
    end
    return negative ? ~magnitude : magnitude;
  endfunction

  function automatic row_t sum_bits(input row_t x, input row_t y, input row_t z);
    return x ^ y ^ z;
  endfunction

  function automatic row_t carry_bits(input row_t x, input row_t y, input row_t z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Stage 1: a * b as a carry-save pair, or the sum or difference lined up at 2^15
  // A negative Booth digit leaves out its +1 in the row, so the +1s collect in one extra row.
  logic [1:0]  op;
  logic [16:0] b_windows;
  row_t        product_rows [9];
  logic [31:0] product_sum;
  logic [31:0] product_carry;

  assign op        = interp_slot ? cfg1.op : cfg0.op;
  assign b_windows = {interp_b, 1'b0};

  always_comb begin
    product_rows[8] = '0;
    for (int i = 0; i < 8; i++) begin
      product_rows[i]      = booth_row(17'(interp_a), b_windows[2*i +: 3]) << (2 * i);
      product_rows[8][2*i] = b_windows[2*i+2];
    end
  end

  row_t level_1 [6];
  row_t level_2 [4];
  row_t level_3 [2];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      level_1[2*i]   = sum_bits(product_rows[3*i], product_rows[3*i+1], product_rows[3*i+2]);
      level_1[2*i+1] = carry_bits(product_rows[3*i], product_rows[3*i+1], product_rows[3*i+2]);
    end
    for (int i = 0; i < 2; i++) begin
      level_2[2*i]   = sum_bits(level_1[3*i], level_1[3*i+1], level_1[3*i+2]);
      level_2[2*i+1] = carry_bits(level_1[3*i], level_1[3*i+1], level_1[3*i+2]);
    end
    level_3[0]    = sum_bits(level_2[0], level_2[1], level_2[2]);
    level_3[1]    = carry_bits(level_2[0], level_2[1], level_2[2]);
    product_sum   = 32'(sum_bits(level_3[0], level_3[1], level_2[3]));
    product_carry = 32'(carry_bits(level_3[0], level_3[1], level_2[3]));
  end

  // The difference takes the complement of b here and its +2^15 in stage 2. Source 0 alone takes
  // b as zero, and source 1's saturation no longer counts for it.
  logic [31:0] linear_a;
  logic [31:0] linear_b;
  logic        source_0_alone;

  assign source_0_alone = (op == 2'd3);
  assign linear_a       = 32'(interp_a) << 15;

  always_comb begin
    if (source_0_alone) begin
      linear_b = '0;
    end else if (op == 2'd1) begin
      linear_b = ~32'(interp_b) << 15;
    end else begin
      linear_b = 32'(interp_b) << 15;
    end
  end

  logic [31:0] first_sum;
  logic [31:0] first_carry;
  logic        negate;
  logic        overflow_1;

  always_ff @(posedge stage1_clk) begin
    if (op == 2'd2) begin
      first_sum   <= product_sum;
      first_carry <= product_carry;
    end else begin
      first_sum   <= linear_a;
      first_carry <= linear_b;
    end
    negate     <= (op == 2'd1);
    overflow_1 <= ovf_a || (ovf_b && !source_0_alone);
  end

  // Stage 2: resolve and round to the 17-bit operand
  logic [31:0]        first_total;
  logic signed [16:0] combined;

  assign first_total = first_sum + first_carry + {16'd0, negate, 1'b1, 14'd0};
  assign combined    = 17'(first_total >> 15);

  logic signed [16:0] combined_q;
  logic               overflow_2;

  always_ff @(posedge stage2_clk) begin
    combined_q <= combined;
    overflow_2 <= overflow_1;
  end

  // Gain digits and offset for stage 3
  // We select them with the stage 2 tag, so the gain multiply starts at a flop. A slot's settings
  // change only after its samples have drained, so the early select gives the same values.
  logic signed [15:0] gain;
  logic [16:0]        gain_windows;
  logic [7:0]         gain_one;
  logic [7:0]         gain_two;
  logic [7:0]         gain_negative;
  logic signed [17:0] offset;

  assign gain         = slot[1] ? cfg1.gain : cfg0.gain;
  assign gain_windows = {gain, 1'b0};

  always_ff @(posedge stage2_clk) begin
    for (int i = 0; i < 8; i++) begin
      gain_one[i]      <= gain_windows[2*i+1] ^ gain_windows[2*i];
      gain_two[i]      <= gain_windows[2*i +: 3] == 3'b011 || gain_windows[2*i +: 3] == 3'b100;
      gain_negative[i] <= gain_windows[2*i+2];
    end
    offset <= slot[1] ? cfg1.offset : cfg0.offset;
  end

  // Stage 3: gain product, offset and rounding constant as a carry-save pair
  // The offset enters at weight 2^10 ahead of the shift, which is exact because it has no fraction.
  // The rounding constant 2^9 shares row 8 with the +1s of the negative digits.
  row_t gain_rows [10];
  row_t gain_sum;
  row_t gain_carry;

  always_comb begin
    gain_rows[8]    = '0;
    gain_rows[8][9] = 1'b1;
    gain_rows[9]    = W'(offset) << 10;
    for (int i = 0; i < 8; i++) begin
      gain_rows[i]      = digit_row(combined_q, gain_one[i], gain_two[i], gain_negative[i]) << (2 * i);
      gain_rows[8][2*i] = gain_negative[i];
    end
  end

  row_t gain_level_1 [7];
  row_t gain_level_2 [5];
  row_t gain_level_3 [4];
  row_t gain_level_4 [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      gain_level_1[2*i]   = sum_bits(gain_rows[3*i], gain_rows[3*i+1], gain_rows[3*i+2]);
      gain_level_1[2*i+1] = carry_bits(gain_rows[3*i], gain_rows[3*i+1], gain_rows[3*i+2]);
    end
    gain_level_1[6] = gain_rows[9];
    for (int i = 0; i < 2; i++) begin
      gain_level_2[2*i]   = sum_bits(gain_level_1[3*i], gain_level_1[3*i+1], gain_level_1[3*i+2]);
      gain_level_2[2*i+1] = carry_bits(gain_level_1[3*i], gain_level_1[3*i+1], gain_level_1[3*i+2]);
    end
    gain_level_2[4] = gain_level_1[6];
    gain_level_3[0] = sum_bits(gain_level_2[0], gain_level_2[1], gain_level_2[2]);
    gain_level_3[1] = carry_bits(gain_level_2[0], gain_level_2[1], gain_level_2[2]);
    gain_level_3[2] = gain_level_2[3];
    gain_level_3[3] = gain_level_2[4];
    gain_level_4[0] = sum_bits(gain_level_3[0], gain_level_3[1], gain_level_3[2]);
    gain_level_4[1] = carry_bits(gain_level_3[0], gain_level_3[1], gain_level_3[2]);
    gain_level_4[2] = gain_level_3[3];
    gain_sum        = sum_bits(gain_level_4[0], gain_level_4[1], gain_level_4[2]);
    gain_carry      = carry_bits(gain_level_4[0], gain_level_4[1], gain_level_4[2]);
  end

  logic [32:0] second_sum;
  logic [32:0] second_carry;
  logic        overflow_3;

  always_ff @(posedge stage3_clk) begin
    second_sum   <= gain_sum;
    second_carry <= gain_carry;
    overflow_3   <= overflow_2;
  end

  // Stage 4: resolve, drop the fraction and saturate
  logic [32:0]        second_total;
  logic signed [22:0] shifted;
  logic               clipped;
  logic signed [17:0] saturated;

  assign second_total = second_sum + second_carry;
  assign shifted      = 23'(second_total >> 10);
  assign clipped      = (shifted[22:17] != {6{shifted[17]}});

  always_comb begin
    if (!clipped) begin
      saturated = shifted[17:0];
    end else if (shifted[22]) begin
      saturated = 18'sh20000;
    end else begin
      saturated = 18'sh1ffff;
    end
  end

  always_ff @(posedge stage4_clk) begin
    arith_data <= saturated;
    arith_ovf  <= overflow_3 || clipped;
  end

endmodule
