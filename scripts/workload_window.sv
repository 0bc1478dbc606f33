// Probe beside the locked testbench: the throughput window of the workload run
`timescale 1ns / 1ps

module workload_window;

  localparam int SETTLED_OUTPUTS = 40;
  localparam int WINDOW_LIMIT = 1000;

  real edge_ns = 0.0;
  real apply_ns = -1.0;
  real first_output_ns = -1.0;
  real last_output_ns = -1.0;
  real start_ns = -1.0;
  real end_ns = -1.0;
  int apply_cycle = -1;
  int first_output_cycle = -1;
  int last_output_cycle = -1;
  int start_cycle = -1;
  int end_cycle = -1;
  int window = 0;
  int window_samples = 0;
  int outputs = 0;
  real table_first_ns = -1.0;
  real table_last_ns = -1.0;
  int table_accesses = 0;

  function automatic int shorter_record();
    int first = wme_tb.program_output_length[wme_tb.active_program[0]];
    int second = wme_tb.program_output_length[wme_tb.active_program[1]];
    return first < second ? first : second;
  endfunction

  always @(posedge wme_tb.clk_core) edge_ns = $realtime;

  // table accesses on APB
  always @(posedge wme_tb.pclk)
    if (wme_tb.selected == 0 && wme_tb.apb_psel && wme_tb.apb_penable && wme_tb.apb_pready &&
        wme_tb.apb_paddr[12]) begin
      if (table_first_ns < 0.0) table_first_ns = $realtime;
      table_last_ns = $realtime;
      table_accesses++;
    end

  // Sample half a cycle after each edge, once the bench's own monitor has counted the outputs.
  // run_workload sees the count of an edge at that same edge, so its window starts there.
  always @(negedge wme_tb.clk_core) begin
    if (wme_tb.selected == 0) begin
      if (apply_cycle < 0 && (wme_tb.active_program[0] >= 0 || wme_tb.active_program[1] >= 0)) begin
        apply_cycle = wme_tb.cycle;
        apply_ns = edge_ns;
      end

      if (wme_tb.math_valid) begin
        if (first_output_cycle < 0) begin
          first_output_cycle = wme_tb.cycle;
          first_output_ns = edge_ns;
        end
        last_output_cycle = wme_tb.cycle;
        last_output_ns = edge_ns;
        outputs++;
      end

      // window start, as wait_outputs of both slots returns
      if (start_cycle < 0 && wme_tb.gap_check[0] && wme_tb.gap_check[1] &&
          wme_tb.next_output[0] >= SETTLED_OUTPUTS && wme_tb.next_output[1] >= SETTLED_OUTPUTS) begin
        start_cycle = wme_tb.cycle;
        start_ns = edge_ns;
        window = 2 * shorter_record() - 200;
        if (window > WINDOW_LIMIT) window = WINDOW_LIMIT;
        end_cycle = start_cycle + window;
      end

      // math_valid of this edge is what the bench counts at the next one
      if (start_cycle >= 0 && wme_tb.cycle < end_cycle && wme_tb.math_valid) window_samples++;
      if (wme_tb.cycle == end_cycle) end_ns = edge_ns;
    end
  end

  final begin
    $display("WINDOW run %s, %0d clk_core cycles, %.3f ns", wme_tb.test_name, wme_tb.cycle, $realtime);
    $display("WINDOW table %0d accesses from %.3f ns to %.3f ns", table_accesses, table_first_ns, table_last_ns);
    $display("WINDOW apply cycle %0d at %.3f ns", apply_cycle, apply_ns);
    $display("WINDOW outputs %0d from cycle %0d at %.3f ns to cycle %0d at %.3f ns", outputs,
             first_output_cycle, first_output_ns, last_output_cycle, last_output_ns);
    $display("WINDOW throughput from cycle %0d at %.3f ns to cycle %0d at %.3f ns, %0d cycles, %0d math samples",
             start_cycle, start_ns, end_cycle, end_ns, window, window_samples);
  end

endmodule

// Model of the kit's clock gate for Verilator, which cannot read the kit's primitives
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latched;

  always_latch
    if (!CLK) enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
