// Source channel of release 1.2 against the working tree's, from reset
module miter_source
  import wme_pkg::*;
#(
  parameter bit COMPARE_DATA = 1'b1
) (
  input  logic               clk,
  input  src_cfg_t           scfg0,
  input  src_cfg_t           scfg1,
  input  logic [1:0]         clear_request,
  input  logic               valid_request,
  input  logic               step_ready,
  input  logic               step_consume,
  input  logic [7:0]         step_phase,
  input  logic signed [11:0] step_sample,
  input  logic               tbl_en,
  input  logic               tbl_we,
  input  logic [9:0]         tbl_addr,
  input  logic [31:0]        tbl_wdata,
  input  logic [31:0]        tbl_mask
);

  logic               rst_n;
  logic               scan_en;
  logic [1:0]         slot_clear;
  logic               step_slot;
  logic               step_valid;
  logic [31:0]        old_tbl_rdata;
  logic               old_valid;
  logic               old_slot;
  logic signed [15:0] old_data;
  logic               old_ovf;
  logic [31:0]        new_tbl_rdata;
  logic               new_valid;
  logic               new_slot;
  logic signed [15:0] new_data;
  logic               new_ovf;

  old_wme_source u_old (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scfg0        (scfg0),
    .scfg1        (scfg1),
    .slot_clear   (slot_clear),
    .step_valid   (step_valid),
    .step_slot    (step_slot),
    .step_consume (step_consume),
    .step_phase   (step_phase),
    .step_sample  (step_sample),
    .tbl_en       (tbl_en),
    .tbl_we       (tbl_we),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .tbl_mask     (tbl_mask),
    .tbl_rdata    (old_tbl_rdata),
    .interp_valid (old_valid),
    .interp_slot  (old_slot),
    .interp_data  (old_data),
    .interp_ovf   (old_ovf)
  );

  new_wme_source u_new (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scfg0        (scfg0),
    .scfg1        (scfg1),
    .slot_clear   (slot_clear),
    .step_ready   (step_ready),
    .step_valid   (step_valid),
    .step_slot    (step_slot),
    .step_consume (step_consume),
    .step_phase   (step_phase),
    .step_sample  (step_sample),
    .tbl_en       (tbl_en),
    .tbl_we       (tbl_we),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .tbl_mask     (tbl_mask),
    .tbl_rdata    (new_tbl_rdata),
    .interp_valid (new_valid),
    .interp_slot  (new_slot),
    .interp_data  (new_data),
    .interp_ovf   (new_ovf)
  );

  // Environment state
  logic           first = 1'b1;
  logic           first_after_reset = 1'b0;
  logic           turn = 1'b0;
  logic [1:0]     cleared = 2'b00;
  logic [4:0]     quiet [2] = '{5'(DRAIN_CYCLES), 5'(DRAIN_CYCLES)};
  src_cfg_t       last_cfg [2];
  logic [9:0]     last_addr;
  logic           last_we;
  logic [31:0]    last_wdata;
  logic [31:0]    last_mask;
  logic [4:0]     read_pending = '0;

  always_ff @(posedge clk) begin
    first      <= 1'b0;
    first_after_reset <= first;
    turn       <= first ? 1'b0 : !turn;
    last_cfg   <= '{scfg0, scfg1};
    last_addr  <= tbl_addr;
    last_we    <= tbl_we;
    last_wdata <= tbl_wdata;
    last_mask  <= tbl_mask;
    read_pending <= {read_pending[3:0], tbl_en && !tbl_we && !first};
    for (int k = 0; k < 2; k++) begin
      if (tbl_en) begin
        cleared[k] <= 1'b0;
      end else if (slot_clear[k]) begin
        cleared[k] <= 1'b1;
      end
      if (step_valid && step_slot == 1'(k)) begin
        quiet[k] <= '0;
      end else if (quiet[k] != 5'(DRAIN_CYCLES)) begin
        quiet[k] <= quiet[k] + 5'd1;
      end
    end
  end

  // Reset in the first cycle, functional mode, and the turn bit, which is 0 in the first cycle
  // after reset and alternates
  // Both slots are also cleared in the first cycle after reset. This bounds the search rather than
  // following the specification, which puts the first apply at least 35 cycles after reset. Nothing
  // steps before a clear, and the clear empties the tap lines and the deskew pointers, so the solver
  // no longer carries their power-up contents through the multipliers. The clear is driven rather
  // than assumed, so that the constant reaches the logic. A register that the clear misses keeps its
  // own free value in each design and still shows.
  assign rst_n      = !first;
  assign scan_en    = 1'b0;
  assign step_slot  = turn;
  assign slot_clear = first ? 2'b00 : first_after_reset ? 2'b11 : clear_request;

  // No step before both slots are cleared. This is driven too, because a register loaded in those
  // cycles would otherwise carry power-up values into later muxes.
  assign step_valid = valid_request && !first && !first_after_reset;

  // Inputs as the slot control and the core control drive them
  always_comb begin
    if (!step_valid) begin
      assume (!step_consume);
    end

    // The slot control raises step_ready in every cycle with a step, and also in a turn whose slot
    // is stopped in that cycle, so it is left free otherwise.
    if (step_valid) begin
      assume (step_ready);
    end

    if (first_after_reset) begin
      assume (!tbl_en);
    end

    // A slot steps only after an apply has cleared it. An apply stops the slot for DRAIN_CYCLES
    // before its clear, and the slot takes no step in the clear cycle.
    for (int k = 0; k < 2; k++) begin
      if (step_valid && step_slot == 1'(k)) begin
        assume (cleared[k] && !slot_clear[k]);
      end
      if (slot_clear[k]) begin
        assume (quiet[k] == 5'(DRAIN_CYCLES));
      end
    end

    // settings change only in their slot's clear cycle
    if (!first && scfg0 != last_cfg[0]) begin
      assume (slot_clear[0]);
    end
    if (!first && scfg1 != last_cfg[1]) begin
      assume (slot_clear[1]);
    end

    // Table accesses run only with both slots disabled and no apply in progress, so no slot has
    // stepped for DRAIN_CYCLES and neither clears in the same cycle. Address, data and mask are
    // registers loaded with tbl_en.
    if (tbl_en) begin
      assume (quiet[0] == 5'(DRAIN_CYCLES) && quiet[1] == 5'(DRAIN_CYCLES));
      assume (slot_clear == 2'b00 && !step_valid);
    end
    if (!first && !tbl_en) begin
      assume (tbl_addr == last_addr && tbl_we == last_we && tbl_wdata == last_wdata && tbl_mask == last_mask);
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
      if (read_pending[3]) begin
        assert (new_tbl_rdata == old_tbl_rdata);
      end
    end
  end

endmodule
