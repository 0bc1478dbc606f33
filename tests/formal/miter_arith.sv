// Arithmetic unit of release 1.2 against the working tree's, from reset
module miter_arith
  import wme_pkg::*;
#(
  parameter bit COMPARE_DATA = 1'b1
) (
  input  logic               clk,
  input  slot_cfg_t          cfg0,
  input  slot_cfg_t          cfg1,
  input  logic               valid_request,
  input  logic               interp_slot,
  input  logic signed [15:0] interp_a,
  input  logic signed [15:0] interp_b,
  input  logic               ovf_a,
  input  logic               ovf_b
);

  // interpolated samples arrive 7 cycles after their step
  localparam int STEP_TO_INPUT = 7;

  logic               rst_n;
  logic               scan_en;
  logic               interp_valid;
  logic               old_valid;
  logic               old_slot;
  logic signed [17:0] old_data;
  logic               old_ovf;
  logic               new_valid;
  logic               new_slot;
  logic signed [17:0] new_data;
  logic               new_ovf;

  old_wme_arith u_old (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg0         (cfg0),
    .cfg1         (cfg1),
    .interp_valid (interp_valid),
    .interp_slot  (interp_slot),
    .interp_a     (interp_a),
    .interp_b     (interp_b),
    .ovf_a        (ovf_a),
    .ovf_b        (ovf_b),
    .arith_valid  (old_valid),
    .arith_slot   (old_slot),
    .arith_data   (old_data),
    .arith_ovf    (old_ovf)
  );

  new_wme_arith u_new (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cfg0         (cfg0),
    .cfg1         (cfg1),
    .interp_valid (interp_valid),
    .interp_slot  (interp_slot),
    .interp_a     (interp_a),
    .interp_b     (interp_b),
    .ovf_a        (ovf_a),
    .ovf_b        (ovf_b),
    .arith_valid  (new_valid),
    .arith_slot   (new_slot),
    .arith_data   (new_data),
    .arith_ovf    (new_ovf)
  );

  // Environment state
  logic       first = 1'b1;

  // reset in the first cycle, functional mode
  assign rst_n   = !first;
  assign scan_en = 1'b0;
  logic       parity = 1'b0;
  logic [4:0] quiet [2] = '{5'(DRAIN_CYCLES), 5'(DRAIN_CYCLES)};
  slot_cfg_t  last_cfg [2];

  always_ff @(posedge clk) begin
    first    <= 1'b0;
    parity   <= !parity;
    last_cfg <= '{cfg0, cfg1};
    for (int k = 0; k < 2; k++) begin
      if (interp_valid && interp_slot == 1'(k)) begin
        quiet[k] <= '0;
      end else if (quiet[k] != 5'(DRAIN_CYCLES)) begin
        quiet[k] <= quiet[k] + 5'd1;
      end
    end
  end

  // no sample in the reset cycle
  assign interp_valid = valid_request && !first;

  // Samples as source 0's interpolator delivers them
  always_comb begin

    // A step in cycle c belongs to slot (c - 1) mod 2 and leaves the interpolator 7 cycles later,
    // so a valid sample in cycle c belongs to slot c mod 2.
    if (interp_valid) begin
      assume (interp_slot == parity);
    end

    // Settings change only in the slot's clear, which comes DRAIN_CYCLES after the slot's stop, so
    // no sample of the slot has arrived for DRAIN_CYCLES - 7 cycles and none arrives with it.
    for (int k = 0; k < 2; k++) begin
      if (!first && (k == 0 ? cfg0 != last_cfg[0] : cfg1 != last_cfg[1])) begin
        assume (quiet[k] >= 5'(DRAIN_CYCLES - STEP_TO_INPUT));
        assume (!(interp_valid && interp_slot == 1'(k)));
      end
    end
  end

  // Ports compared
  always_comb begin
    if (!first) begin
      assert (new_valid == old_valid);
      if (old_valid) begin
        assert (new_slot == old_slot);
        if (COMPARE_DATA) begin
          assert (new_data == old_data);
          assert (new_ovf == old_ovf);
        end
      end
    end
  end

endmodule
