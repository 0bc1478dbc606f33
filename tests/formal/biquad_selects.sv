// Early selects of the biquad: each register that is selected by slot a cycle ahead must hold what
// the select in its own cycle would give, at every valid step of the stage that reads it
module biquad_selects
  import wme_pkg::*;
(
  input  logic               clk,
  input  slot_cfg_t          cfg0,
  input  slot_cfg_t          cfg1,
  input  logic [1:0]         clear_request,
  input  logic               valid_request,
  input  logic               arith_slot,
  input  logic signed [17:0] arith_data,
  input  logic               arith_ovf
);

  localparam int WIDTH = 38;

  logic               rst_n;
  logic               scan_en;
  logic [1:0]         slot_clear;
  logic               arith_valid;
  logic               bq_valid;
  logic               bq_slot;
  logic signed [17:0] bq_data;
  logic               bq_ovf;

  wme_biquad u_biquad (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cfg0        (cfg0),
    .cfg1        (cfg1),
    .slot_clear  (slot_clear),
    .arith_valid (arith_valid),
    .arith_slot  (arith_slot),
    .arith_data  (arith_data),
    .arith_ovf   (arith_ovf),
    .bq_valid    (bq_valid),
    .bq_slot     (bq_slot),
    .bq_data     (bq_data),
    .bq_ovf      (bq_ovf)
  );

  biquad_environment #(
    .STEP_TO_INPUT (11)
  ) u_environment (
    .clk           (clk),
    .cfg0          (cfg0),
    .cfg1          (cfg1),
    .clear_request (clear_request),
    .valid_request (valid_request),
    .arith_slot    (arith_slot),
    .arith_valid   (arith_valid),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .slot_clear    (slot_clear)
  );

  // Late selects, made in the cycle of the stage that reads the register
  slot_cfg_t         cfg_at1;
  slot_cfg_t         cfg_at3;
  logic [26:0]       a1_late;
  logic [26:0]       a2_late;
  logic [WIDTH-1:0]  s1_sum_late;
  logic [WIDTH-1:0]  s1_carry_late;
  logic [WIDTH-1:0]  s2_sum_late;
  logic [WIDTH-1:0]  s2_carry_late;
  logic [WIDTH-1:0]  bias;
  logic [2:0][WIDTH-1:0] base_rows_late;
  logic [WIDTH-1:0]  base_sum_late;
  logic [WIDTH-1:0]  base_carry_late;

  assign cfg_at1       = u_biquad.slot1 ? cfg1 : cfg0;
  assign cfg_at3       = u_biquad.slot3 ? cfg1 : cfg0;
  assign s1_sum_late   = u_biquad.slot3 ? u_biquad.g_slot[1].s1_sum : u_biquad.g_slot[0].s1_sum;
  assign s1_carry_late = u_biquad.slot3 ? u_biquad.g_slot[1].s1_carry : u_biquad.g_slot[0].s1_carry;
  assign a1_late       = bq_slot ? u_biquad.g_slot[1].a1_digits : u_biquad.g_slot[0].a1_digits;
  assign a2_late       = bq_slot ? u_biquad.g_slot[1].a2_digits : u_biquad.g_slot[0].a2_digits;
  assign s2_sum_late   = bq_slot ? u_biquad.g_slot[1].s2_sum : u_biquad.g_slot[0].s2_sum;
  assign s2_carry_late = bq_slot ? u_biquad.g_slot[1].s2_carry : u_biquad.g_slot[0].s2_carry;

  // Last a1 row: the Booth bias, with the +1 of a negative top digit (neg[8], bit 26) in bit 16
  always_comb begin
    bias = '0;
    for (int i = 0; i < 9; i++) begin
      bias = bias - (WIDTH'(1) << (18 + 2 * i));
    end
  end

  assign base_rows_late = {bias | (WIDTH'(a1_late[26]) << 16), s2_sum_late, s2_carry_late};

  wme_biquad_csa #(
    .ROWS  (3),
    .WIDTH (WIDTH)
  ) u_base_tree (
    .rows  (base_rows_late),
    .sum   (base_sum_late),
    .carry (base_carry_late)
  );

  // Nine early-selected registers
  always_comb begin
    if (u_biquad.valid1) begin
      assert (u_biquad.b0_at1 == (cfg_at1.filter ? cfg_at1.b0 : 18'h10000));
    end
    if (u_biquad.valid3) begin
      assert (u_biquad.b1_at3 == (cfg_at3.filter ? cfg_at3.b1 : 18'h0));
      assert (u_biquad.b2_at3 == (cfg_at3.filter ? cfg_at3.b2 : 18'h0));
      assert (u_biquad.s1_sum_at3 == s1_sum_late);
      assert (u_biquad.s1_carry_at3 == s1_carry_late);
    end
    if (bq_valid) begin
      assert (u_biquad.a1_at_y == a1_late);
      assert (u_biquad.a2_at_y == a2_late);
      assert (u_biquad.base_sum_at_y == base_sum_late);
      assert (u_biquad.base_carry_at_y == base_carry_late);
    end
  end

endmodule
