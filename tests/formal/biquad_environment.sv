// Assumptions on the biquad's inputs, shared by the comparison and the early-select properties
module biquad_environment
  import wme_pkg::*;
#(
  parameter int STEP_TO_INPUT = 11
) (
  input  logic       clk,
  input  slot_cfg_t  cfg0,
  input  slot_cfg_t  cfg1,
  input  logic [1:0] clear_request,
  input  logic       valid_request,
  input  logic       arith_slot,
  output logic       arith_valid,
  output logic       rst_n,
  output logic       scan_en,
  output logic [1:0] slot_clear
);

  logic       first = 1'b1;
  logic       first_after_reset = 1'b0;
  logic       parity = 1'b0;
  logic [1:0] cleared = 2'b00;
  logic [4:0] quiet [2] = '{5'(DRAIN_CYCLES), 5'(DRAIN_CYCLES)};
  slot_cfg_t  last_cfg [2];

  always_ff @(posedge clk) begin
    first             <= 1'b0;
    first_after_reset <= first;
    parity            <= !parity;
    last_cfg <= '{cfg0, cfg1};
    for (int k = 0; k < 2; k++) begin
      if (slot_clear[k]) begin
        cleared[k] <= 1'b1;
      end
      if (arith_valid && arith_slot == 1'(k)) begin
        quiet[k] <= '0;
      end else if (quiet[k] != 5'(DRAIN_CYCLES)) begin
        quiet[k] <= quiet[k] + 5'd1;
      end
    end
  end

  // Reset in the first cycle, functional mode
  //
  // Both slots are also cleared in the first cycle after reset. This bounds the search rather than
  // following the specification, which puts the first apply at least 35 cycles after reset. Nothing
  // steps before a clear, and the clear overwrites the slot state, so the solver no longer carries
  // the power-up contents of the state through the multipliers. The clear is driven rather than
  // assumed, so that the constant reaches the logic. A register that the clear misses keeps its own
  // free value in each design and still shows.
  assign rst_n      = !first;
  assign scan_en    = 1'b0;
  assign slot_clear = first ? 2'b00 : first_after_reset ? 2'b11 : clear_request;

  // No sample arrives before both slots are cleared. This is driven too, because a register
  // loaded in those cycles would otherwise carry power-up values into the loop's muxes.
  assign arith_valid = valid_request && !first && !first_after_reset;

  always_comb begin

    // Slots alternate: a step in cycle c belongs to slot (c - 1) mod 2 and reaches the biquad 11
    // cycles later, so a valid sample in cycle c belongs to slot c mod 2, and a slot's samples are
    // at least two cycles apart.
    if (arith_valid) begin
      assume (arith_slot == parity);
    end

    for (int k = 0; k < 2; k++) begin
      // A slot steps only after an apply has cleared it, since the core reset disables both.
      if (arith_valid && arith_slot == 1'(k)) begin
        assume (cleared[k]);
      end

      // A clear comes only with the slot drained. Its last step was at least DRAIN_CYCLES before
      // the clear, so its last sample reached the biquad at least DRAIN_CYCLES - 11 cycles before.
      if (slot_clear[k]) begin
        assume (quiet[k] >= 5'(DRAIN_CYCLES - STEP_TO_INPUT));
        assume (!(arith_valid && arith_slot == 1'(k)));
      end
    end

    // settings change only in their slot's clear cycle
    if (!first && cfg0 != last_cfg[0]) begin
      assume (slot_clear[0]);
    end
    if (!first && cfg1 != last_cfg[1]) begin
      assume (slot_clear[1]);
    end
  end

endmodule
