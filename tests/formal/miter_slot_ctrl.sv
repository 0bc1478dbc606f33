// Slot control of one release against another, from reset
module miter_slot_ctrl
  import wme_pkg::*;
#(
  // 1 when both designs count owed first samples, so that no clear is left out
  parameter bit OWED = 0
)
(
  input  logic        clk,
  input  slot_cfg_t   cfg0,
  input  slot_cfg_t   cfg1,
  input  logic [1:0]  slot_stop,
  input  logic [1:0]  slot_clear,
  input  logic [11:0] src0_data,
  input  logic        src0_slot,
  input  logic        src0_start,
  input  logic        src0_valid,
  input  logic [11:0] src1_data,
  input  logic        src1_slot,
  input  logic        src1_start,
  input  logic        src1_valid
);

  typedef struct packed {
    logic [1:0]         src0_ready;
    logic [1:0]         src1_ready;
    logic [1:0]         slot_running;
    logic               step_valid;
    logic               step_slot;
    logic [1:0]         step_consume;
    logic [7:0]         step_phase0;
    logic [7:0]         step_phase1;
    logic signed [11:0] step_sample0;
    logic signed [11:0] step_sample1;
  } ports_t;

  logic   rst_n;
  logic   scan_en;
  ports_t old_ports;
  ports_t new_ports;

  old_wme_slot_ctrl u_old (
    .*,
    .src0_ready   (old_ports.src0_ready),
    .src1_ready   (old_ports.src1_ready),
    .slot_running (old_ports.slot_running),
    .step_valid   (old_ports.step_valid),
    .step_slot    (old_ports.step_slot),
    .step_consume (old_ports.step_consume),
    .step_phase0  (old_ports.step_phase0),
    .step_phase1  (old_ports.step_phase1),
    .step_sample0 (old_ports.step_sample0),
    .step_sample1 (old_ports.step_sample1)
  );

  new_wme_slot_ctrl u_new (
    .*,
    .src0_ready   (new_ports.src0_ready),
    .src1_ready   (new_ports.src1_ready),
    .slot_running (new_ports.slot_running),
    .step_valid   (new_ports.step_valid),
    .step_slot    (new_ports.step_slot),
    .step_consume (new_ports.step_consume),
    .step_phase0  (new_ports.step_phase0),
    .step_phase1  (new_ports.step_phase1),
    .step_sample0 (new_ports.step_sample0),
    .step_sample1 (new_ports.step_sample1)
  );

  // Environment state
  logic      first = 1'b1;

  // reset in the first cycle, functional mode
  assign rst_n   = !first;
  assign scan_en = 1'b0;
  logic       stop_before [2];
  logic       clear_before [2];
  logic [1:0] stop_cycles [2];
  slot_cfg_t  last_cfg [2];

  always_ff @(posedge clk) begin
    first    <= 1'b0;
    last_cfg <= '{cfg0, cfg1};
    for (int k = 0; k < 2; k++) begin
      stop_before[k]  <= slot_stop[k];
      clear_before[k] <= slot_clear[k];
      if (first || !slot_stop[k]) begin
        stop_cycles[k] <= 2'd0;
      end else if (stop_cycles[k] != 2'd3) begin
        stop_cycles[k] <= stop_cycles[k] + 2'd1;
      end
    end
  end

  // Stop, clear and settings as the core control drives them
  always_comb begin

    // settings hold their reset values until the slot's first clear, and change only with a clear
    if (first) begin
      assume (cfg0 == SLOT_CFG_RESET && cfg1 == SLOT_CFG_RESET);
      assume (slot_stop == 2'b00 && slot_clear == 2'b00);
    end else begin
      if (cfg0 != last_cfg[0]) begin
        assume (slot_clear[0]);
      end
      if (cfg1 != last_cfg[1]) begin
        assume (slot_clear[1]);
      end
    end

    // An apply raises stop, clears for one cycle with stop still high, and drops stop after the
    // clear. The slot control does not count the drain, so we let the clear come any number of
    // cycles after the stop, which covers the real DRAIN_CYCLES and reaches steps at a lower depth.
    for (int k = 0; k < 2; k++) begin
      if (slot_clear[k]) begin
        assume (slot_stop[k] && !first && stop_before[k]);
      end
      if (!first && clear_before[k]) begin
        assume (!slot_stop[k] && !slot_clear[k]);
      end
      if (!first && stop_before[k] && !clear_before[k]) begin
        assume (slot_stop[k]);
      end
    end
  end

  // The working tree counts an owed sample off one cycle after its transfer, and a transfer can
  // come in the first two cycles of a stop. The core control clears DRAIN_CYCLES after the stop,
  // so the comparison with counts lets the clear come from the stop's fourth cycle on.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      if (OWED && slot_clear[k]) begin
        assume (stop_cycles[k] == 2'd3);
      end
    end
  end

  // Records that a source owes
  // The working tree drops a tagged sample that a source still owes from an older record, which
  // release 1.2 took as a first sample. Only a clear after one source alone sent the record's first
  // sample, with the slot not yet started, makes such a debt, so the comparison excludes that clear.
  // The bench's late_source run covers the debts.
  logic [1:0] requested [2];
  logic [1:0] delivered [2];
  logic [1:0] started;
  logic [1:0] source_valid;
  logic [1:0] source_slot;
  logic [1:0] source_start;

  assign source_valid = {src1_valid, src0_valid};
  assign source_slot  = {src1_slot, src0_slot};
  assign source_start = {src1_start, src0_start};

  always_ff @(posedge clk) begin
    requested[0] <= first ? 2'b00 : old_ports.src0_ready;
    requested[1] <= first ? 2'b00 : old_ports.src1_ready;
    for (int k = 0; k < 2; k++) begin
      if (first || slot_clear[k]) begin
        started[k]   <= 1'b0;
        delivered[k] <= 2'b00;
      end else begin
        if (old_ports.step_valid && old_ports.step_slot == 1'(k)) begin
          started[k] <= 1'b1;
        end
        for (int n = 0; n < 2; n++) begin
          if (source_valid[n] && source_start[n] && source_slot[n] == 1'(k) && requested[n][k]) begin
            delivered[k][n] <= 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      if (!OWED && !first && slot_clear[k]) begin
        assume (started[k] || delivered[k][0] == delivered[k][1]);
      end
    end
  end

  // Ports compared
  always_comb begin
    if (!first) begin
      assert (new_ports.src0_ready == old_ports.src0_ready);
      assert (new_ports.src1_ready == old_ports.src1_ready);
      assert (new_ports.slot_running == old_ports.slot_running);
      assert (new_ports.step_valid == old_ports.step_valid);
      assert (new_ports.step_slot == old_ports.step_slot);
      assert (new_ports.step_consume == old_ports.step_consume);
      if (old_ports.step_valid) begin
        assert (new_ports.step_phase0 == old_ports.step_phase0);
        assert (new_ports.step_phase1 == old_ports.step_phase1);
      end
      if (old_ports.step_consume[0]) begin
        assert (new_ports.step_sample0 == old_ports.step_sample0);
      end
      if (old_ports.step_consume[1]) begin
        assert (new_ports.step_sample1 == old_ports.step_sample1);
      end
    end
  end

endmodule
