// Input side: the turn bit alternates every cycle, and a slot steps only on its own turn. Each source
// holds one sample per slot, filled by a transfer that answers the request made one cycle earlier, and
// a step is taken when every source it consumes from has its sample held. Requests for the coming turn
// are worked out one cycle ahead with that cycle's transfer, so the ready bits come straight from flops.
module wme_slot_ctrl
  import wme_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  slot_cfg_t          cfg0,
  input  slot_cfg_t          cfg1,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]         slot_stop,
  input  logic [1:0]         slot_clear,
  input  logic [11:0]        src0_data,
  input  logic               src0_slot,
  input  logic               src0_start,
  input  logic               src0_valid,
  output logic [1:0]         src0_ready,
  input  logic [11:0]        src1_data,
  input  logic               src1_slot,
  input  logic               src1_start,
  input  logic               src1_valid,
  output logic [1:0]         src1_ready,
  output logic [1:0]         slot_running,
  // keep holds the register's own name, which the top-level net would take otherwise
  (* keep *)
  output logic               step_ready,
  output logic               step_valid,
  output logic               step_slot,
  output logic [1:0]         step_consume,
  output logic [7:0]         step_phase0,
  output logic [7:0]         step_phase1,
  output logic signed [11:0] step_sample0,
  output logic signed [11:0] step_sample1
);

  // Phase increment 256 / R, with rate code 3 taken as R = 4
  function automatic logic [8:0] increment(input logic [1:0] rate);
    case (rate)
      2'd0:    return 9'd256;
      2'd1:    return 9'd128;
      default: return 9'd64;
    endcase
  endfunction

  // Ports and settings indexed by source and slot
  logic [1:0]  source_valid;
  logic [1:0]  source_slot;
  logic [1:0]  source_start;
  logic [11:0] source_data [2];
  logic [1:0]  enable;
  logic [1:0]  rate        [2][2];
  logic [7:0]  start_phase [2][2];

  assign source_valid   = {src1_valid, src0_valid};
  assign source_slot    = {src1_slot, src0_slot};
  assign source_start   = {src1_start, src0_start};
  assign source_data[0] = src0_data;
  assign source_data[1] = src1_data;

  assign enable            = {cfg1.enable, cfg0.enable};
  assign rate[0][0]        = cfg0.src0.rate;
  assign rate[0][1]        = cfg0.src1.rate;
  assign rate[1][0]        = cfg1.src0.rate;
  assign rate[1][1]        = cfg1.src1.rate;
  assign start_phase[0][0] = cfg0.src0.phase;
  assign start_phase[0][1] = cfg0.src1.phase;
  assign start_phase[1][0] = cfg1.src0.phase;
  assign start_phase[1][1] = cfg1.src1.phase;

  // State, by [slot][source] except the ready bits, which are by [source][slot] like the ports
  logic        turn;
  logic        step_turn;
  logic [1:0]  ready     [2];
  logic [1:0]  requested [2];
  logic [1:0][1:0][11:0] hold_data;
  logic [1:0]  hold_full [2];
  logic [1:0]  need      [2];
  logic [7:0]  phase     [2][2];
  logic [1:0]  started;
  logic [1:0]  stale     [2];

  assign src0_ready = ready[0];
  assign src1_ready = ready[1];

  // Transfers answering last cycle's requests
  // A source is asked for a slot in that slot's turn and answers in the next cycle, when the slot is
  // upcoming again. requested[n] therefore holds at most the upcoming slot's bit, and a transfer
  // never fills the slot in turn.
  logic       upcoming;
  logic [1:0] transfer;
  logic [1:0] accept;

  (* keep *) logic [3:0] accept_by_tags [2];

  assign upcoming = !turn;

  // Accept of a valid sample for each pair of tags, indexed {slot, start}
  // A tagged sample that a source still owes from an older record is dropped like an untagged one.
  // The four results are kept as nets, so that the late port bits only select one of them. Left
  // free, synthesis took the start bit through five gates to the accept.
  always_comb begin
    for (int n = 0; n < 2; n++) begin
      for (int tags = 0; tags < 4; tags++) begin
        accept_by_tags[n][tags] = requested[n][upcoming] && (tags[1] == upcoming) && enable[upcoming]
                                  && (started[upcoming] || (tags[0] && !stale[upcoming][n]));
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      transfer[n] = source_valid[n] && requested[n][upcoming] && (source_slot[n] == upcoming);
      accept[n]   = source_valid[n] && accept_by_tags[n][{source_slot[n], source_start[n]}];
    end
  end

  // Step token
  // Stop is applied here as well as in the prediction, because it can rise in the turn itself.
  // The step's slot tag and selects come from step_turn, a second flop that always equals turn.
  // The tag fans out over the whole pipeline, and on one flop the request logic waited behind
  // that fanout's buffer tree.
  assign step_slot    = step_turn;
  assign step_valid   = step_ready && !slot_stop[turn];
  assign step_consume = need[turn] & {2{step_valid}};
  assign step_phase0  = phase[step_turn][0];
  assign step_phase1  = phase[step_turn][1];
  assign step_sample0 = step_turn ? hold_data[1][0] : hold_data[0][0];
  assign step_sample1 = step_turn ? hold_data[1][1] : hold_data[0][1];

  // Next state of every slot
  logic [1:0] stepping;
  logic [1:0] carry     [2];
  logic [7:0] advanced  [2][2];
  logic [1:0] full_next [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      stepping[k] = step_valid && (turn == 1'(k));

      for (int n = 0; n < 2; n++) begin
        {carry[k][n], advanced[k][n]} = {1'b0, phase[k][n]} + increment(rate[k][n]);
      end

      if (slot_clear[k]) begin
        full_next[k] = 2'b00;
      end else if (upcoming == 1'(k)) begin
        full_next[k] = hold_full[k] | accept;
      end else begin
        full_next[k] = hold_full[k] & ~(need[k] & {2{stepping[k]}});
      end
    end
  end

  // Outcome of the coming turn and its requests
  // The coming slot does not step in this cycle, so its need and phase are already those of its
  // turn. Only the holding registers can change, by this cycle's transfer or a clear.
  // The stop also covers the clear cycle, in which need still holds the bits of the old settings.
  // A disabled slot never fills a holding register and keeps both need bits set from its clear,
  // so it takes no step and requests on every turn without looking at the enable here.
  // The source ports arrive late in the cycle, so the outcome is worked out from registers for each
  // of the four accept patterns, and the accepts only select one at the flops. The case results are
  // kept as nets, or synthesis folds the accepts back into the case logic, many gates from the flops.
  logic [1:0] upcoming_full;
  logic [1:0] upcoming_need;
  logic [1:0] upcoming_carry;
  logic       upcoming_stop;
  logic [1:0] case_full    [4];
  logic [1:0] case_request [4];
  logic       upcoming_take;
  logic [1:0] ready_next   [2];

  (* keep *) logic [3:0] case_take;
  (* keep *) logic [1:0] case_ready [4][2];

  assign upcoming_full  = hold_full[upcoming];
  assign upcoming_need  = need[upcoming];
  assign upcoming_carry = carry[upcoming];
  assign upcoming_stop  = slot_stop[upcoming];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [1:0] need_after;
      logic [1:0] empty_after;

      case_full[c] = slot_clear[upcoming] ? 2'b00 : upcoming_full | 2'(c);
      case_take[c] = !upcoming_stop && (&(~upcoming_need | case_full[c]));

      for (int n = 0; n < 2; n++) begin
        need_after[n]      = case_take[c] ? upcoming_carry[n] : upcoming_need[n];
        empty_after[n]     = !case_full[c][n] || (case_take[c] && upcoming_need[n]);
        case_request[c][n] = !upcoming_stop && need_after[n] && empty_after[n];
        case_ready[c][n]   = upcoming ? {case_request[c][n], 1'b0} : {1'b0, case_request[c][n]};
      end
    end
  end

  assign upcoming_take = case_take[accept];
  assign ready_next[0] = case_ready[accept][0];
  assign ready_next[1] = case_ready[accept][1];

  // Turn, requests and slot state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn       <= 1'b0;
      step_turn  <= 1'b0;
      step_ready <= 1'b0;
      started    <= 2'b00;
      for (int n = 0; n < 2; n++) begin
        ready[n]     <= 2'b00;
        requested[n] <= 2'b00;
      end
      for (int k = 0; k < 2; k++) begin
        hold_full[k] <= 2'b00;
        need[k]      <= 2'b11;
      end
    end else begin
      turn       <= upcoming;
      step_turn  <= !step_turn;
      step_ready <= upcoming_take;

      for (int n = 0; n < 2; n++) begin
        ready[n]     <= ready_next[n];
        requested[n] <= ready[n];
      end

      for (int k = 0; k < 2; k++) begin
        hold_full[k] <= full_next[k];

        if (slot_clear[k]) begin
          started[k] <= 1'b0;
          need[k]    <= 2'b11;
        end else if (stepping[k]) begin
          started[k] <= 1'b1;
          need[k]    <= carry[k];
        end
      end
    end
  end

  // Slots stepping a record, for STATUS
  // Running falls with the stop, many cycles before an apply can change the enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_running <= 2'b00;
    end else begin
      slot_running <= started & ~slot_stop;
    end
  end

  // First samples owed by a late source
  // The reader keeps a sample until it is transferred, so when a slot is applied again after one
  // source has sent the first sample of its record and the other has not, the late source still
  // sends that older first sample later. The clear counts it for the late source, and each tagged
  // transfer for the slot counts one off while the count is not zero, in every mode of the slot.
  // A running slot has no count, because it started only after both sources sent a first sample.
  // The count-off is registered and taken in the slot's turn after the transfer, so that no port
  // reaches a count in the cycle of its transfer. The count is read again only in the slot's next
  // upcoming cycle, and a transfer comes at most two cycles into a stop, far ahead of its clear, so
  // the late count-off never meets a clear. Four flops a gate let the tree stage hang each slot's
  // gate one buffer deeper, level with the other gated registers.
  logic [1:0] tagged_transfer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tagged_transfer <= 2'b00;
    end else begin
      tagged_transfer <= transfer & source_start;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_stale
    logic stale_load;
    logic stale_clk;

    assign stale_load = slot_clear[k] | (|stale[k]);

    wme_clock_gate u_stale_gate (
      .clk     (clk),
      .enable  (stale_load),
      .scan_en (scan_en),
      .gclk    (stale_clk)
    );

    for (genvar n = 0; n < 2; n++) begin : g_source
      logic [1:0] count;
      logic       behind;
      logic       drop;

      assign behind      = !started[k] && hold_full[k][1 - n] && !hold_full[k][n];
      assign drop        = tagged_transfer[n] && turn == 1'(k) && stale[k][n];
      assign stale[k][n] = count != 2'd0;

      // The count stops at three, the most that the reader duties allow a source to fall behind.
      always_ff @(posedge stale_clk or negedge rst_n) begin
        if (!rst_n) begin
          count <= 2'd0;
        end else if (slot_clear[k]) begin
          if (behind && count != 2'd3) begin
            count <= count + 2'd1;
          end
        end else if (drop) begin
          count <= count - 2'd1;
        end
      end
    end
  end

  // Phase accumulators and held samples, gated per slot
  // The phase gate opens on step_ready in the slot's turn, which covers every step, and the
  // next-state logic below still picks the cycles that load.
  // The held samples open only for an enabled slot, because a disabled slot requests on every turn
  // and would hold its gate open through a whole table load. hold_data is a packed array because
  // Yosys takes an unpacked one written on two clocks for a memory that it cannot map, and it is
  // read through explicit muxes because Icarus takes no variable index into it.
  logic [1:0] phase_load;
  logic [1:0] hold_load;
  logic [1:0] phase_clk;
  logic [1:0] hold_clk;

  for (genvar k = 0; k < 2; k++) begin : g_slot
    assign phase_load[k] = slot_clear[k] | (step_ready & (turn == 1'(k)));
    assign hold_load[k]  = enable[k] & (requested[0][k] | requested[1][k]);

    wme_clock_gate u_phase_gate (
      .clk     (clk),
      .enable  (phase_load[k]),
      .scan_en (scan_en),
      .gclk    (phase_clk[k])
    );

    wme_clock_gate u_hold_gate (
      .clk     (clk),
      .enable  (hold_load[k]),
      .scan_en (scan_en),
      .gclk    (hold_clk[k])
    );

    always_ff @(posedge phase_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        phase[k][0] <= 8'd0;
        phase[k][1] <= 8'd0;
      end else if (slot_clear[k]) begin
        for (int n = 0; n < 2; n++) begin
          phase[k][n] <= start_phase[k][n];
        end
      end else if (stepping[k]) begin
        for (int n = 0; n < 2; n++) begin
          phase[k][n] <= advanced[k][n];
        end
      end
    end

    always_ff @(posedge hold_clk[k]) begin
      for (int n = 0; n < 2; n++) begin
        if (transfer[n] && upcoming == 1'(k)) begin
          hold_data[k][n] <= source_data[n];
        end
      end
    end
  end

endmodule
