// Self-checking top-level testbench of the waveform math engine
`timescale 1ns / 1ps

module wme_tb;

  // figures of the specification
  localparam int SPEC_LATENCY = 18;
  localparam int LATENCY_LIMIT = 22;
  localparam int CORE_UP_EDGES = 5;
  localparam int PRESET_UP_EDGES = 4;
  localparam int TABLE_READ_WAITS = 8;
  localparam int TABLE_WRITE_WAITS = 6;
  localparam int TABLE_REFUSED_WAITS = 6;
  localparam logic [31:0] CASE_MAGIC = 32'h574D_4543;
  localparam logic [7:0] ID_VERSION = 8'h02;
  localparam logic [23:0] ID_PREFIX = {16'h574D, ID_VERSION};

  // sizes
  localparam int CASE_WORDS = 'h3800;
  localparam int MAX_SAMPLES = 2048;
  localparam int TABLE_WORDS = 1024;
  localparam int SLOT_REGS = 10;
  localparam int PROGRAMS = 24;

  // register map
  localparam logic [12:0] ADDR_ID = 13'h000;
  localparam logic [12:0] ADDR_STATUS = 13'h004;
  localparam logic [12:0] ADDR_TABLE_MASK = 13'h008;
  localparam logic [12:0] ADDR_APPLY = 13'h00C;
  localparam logic [12:0] ADDR_TABLE = 13'h1000;

  // clocking and drive points
  localparam real PCLK_HALF = 10.0;
  localparam real PCLK_START = 4.137;
  localparam real CORE_DRIVE = 1.3;
  localparam real APB_DRIVE = 2.5;
  localparam int APB_TIMEOUT = 2000;
  localparam real WATCHDOG_NS = 6.0e6;

  typedef enum int {
    APB_OKAY,
    APB_ERROR,
    APB_ABORTED
  } apb_result_e;

  real core_period = 7.407;
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic rst_core_n = 1'b1;
  logic presetn = 1'b1;

  logic [11:0] drive_data [2] = '{12'h000, 12'h000};
  logic drive_slot [2] = '{1'b0, 1'b0};
  logic drive_start [2] = '{1'b0, 1'b0};
  logic drive_valid [2] = '{1'b0, 1'b0};
  logic [11:0] src0_data;
  logic [11:0] src1_data;
  logic src0_slot, src0_start, src0_valid;
  logic src1_slot, src1_start, src1_valid;
  logic [1:0] src0_ready;
  logic [1:0] src1_ready;
  logic [15:0] math_data;
  logic math_slot, math_overflow, math_valid;
  logic [12:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready, apb_pslverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  assign src0_data = drive_data[0];
  assign src0_slot = drive_slot[0];
  assign src0_start = drive_start[0];
  assign src0_valid = drive_valid[0];
  assign src1_data = drive_data[1];
  assign src1_slot = drive_slot[1];
  assign src1_start = drive_start[1];
  assign src1_valid = drive_valid[1];

  wme dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .src0_data     (src0_data),
    .src0_slot     (src0_slot),
    .src0_start    (src0_start),
    .src0_valid    (src0_valid),
    .src0_ready    (src0_ready),
    .src1_data     (src1_data),
    .src1_slot     (src1_slot),
    .src1_start    (src1_start),
    .src1_valid    (src1_valid),
    .src1_ready    (src1_ready),
    .math_data     (math_data),
    .math_slot     (math_slot),
    .math_overflow (math_overflow),
    .math_valid    (math_valid),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(PCLK_START);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // failures
  string test_name = "workload";
  int error_count = 0;
  int cycle = 0;

  // $finish lets the current time step run on, so later reports are suppressed
  bit stopping = 0;
  bit reset_seen = 0;

  function automatic void fail(string check, string detail);
    if (stopping) return;
    error_count++;
    $display("BENCH FAIL %s: %s (cycle %0d, %0.3f ns)", check, detail, cycle, $realtime);
    if (error_count == 12) begin
      $display("BENCH FAIL %s: stopped after %0d failed checks", test_name, error_count);
      stopping = 1;
      $finish;
    end
  endfunction

  function automatic void fatal(string check, string detail);
    if (stopping) return;
    error_count++;
    $display("BENCH FAIL %s: %s (cycle %0d, %0.3f ns)", check, detail, cycle, $realtime);
    stopping = 1;
    $finish;
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fatal("watchdog", $sformatf("run %s did not finish within %0.0f ns", test_name, WATCHDOG_NS));
  end

  // random numbers, own generator so that every run repeats exactly
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // vector files and slot programs
  string case_folder = "tests/cases/";
  logic [31:0] case_words [CASE_WORDS];
  string loaded_case = "";
  logic [31:0] table_words [TABLE_WORDS];
  bit table_known = 0;
  int case_taps = -1;

  string program_name [PROGRAMS];
  logic [31:0] program_regs [PROGRAMS][SLOT_REGS];
  int program_stream_length [PROGRAMS][2];
  logic [12:0] program_stream [PROGRAMS][2][MAX_SAMPLES];
  int program_output_length [PROGRAMS];
  logic [16:0] program_expected [PROGRAMS][MAX_SAMPLES];
  int program_count = 0;

  function automatic logic [31:0] slot_reset_value(int index);
    case (index)
      3: return 32'h0000_1000;
      5: return 32'h0001_0000;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] slot_write_mask(int index);
    case (index)
      0: return 32'h0000_000F;
      1, 2: return 32'h00FF_7F03;
      3: return 32'h0000_FFFF;
      default: return 32'h0003_FFFF;
    endcase
  endfunction

  function automatic logic [12:0] slot_address(int slot, int index);
    return 13'('h100 + 'h40 * slot + 4 * index);
  endfunction

  function automatic logic [12:0] table_address(int index);
    return 13'(ADDR_TABLE + 4 * index);
  endfunction

  function automatic void load_case(string name);
    string path = {case_folder, name, ".hex"};
    if (name == loaded_case) return;
    foreach (case_words[i]) case_words[i] = '0;
    $readmemh(path, case_words);
    if (case_words[0] != CASE_MAGIC)
      fatal("case_file", $sformatf("%s is missing or has no header", path));
    if (!case_words[9][0])
      fatal("case_file", $sformatf("%s holds no coefficient table", path));
    if (case_words[1] > 64)
      fatal("case_file", $sformatf("%s has %0d register writes", path, case_words[1]));
    if (case_taps < 0) case_taps = int'(case_words[8]);
    else if (case_taps != int'(case_words[8]))
      fatal("case_file", $sformatf("%s is for TAPS %0d, other cases for %0d", path, case_words[8], case_taps));
    for (int i = 0; i < TABLE_WORDS; i++) begin
      if (!table_known) table_words[i] = case_words['h100 + i];
      else if (table_words[i] != case_words['h100 + i])
        fatal("case_file", $sformatf("%s has another coefficient table (word %0d)", path, i));
    end
    table_known = 1;
    loaded_case = name;
  endfunction

  function automatic void append_case_slot(int p, string name, int slot);
    int length;
    int first;
    load_case(name);
    for (int n = 0; n < 2; n++) begin
      length = int'(case_words[2 + 2 * slot + n]);
      first = program_stream_length[p][n];
      if (first + length > MAX_SAMPLES) fatal("case_file", $sformatf("%s: stream too long", name));
      for (int i = 0; i < length; i++)
        program_stream[p][n][first + i] = case_words['h800 + 'h800 * (2 * slot + n) + i][12:0];
      program_stream_length[p][n] = first + length;
    end
    length = int'(case_words[6 + slot]);
    first = program_output_length[p];
    if (first + length > MAX_SAMPLES) fatal("case_file", $sformatf("%s: too many outputs", name));
    for (int i = 0; i < length; i++)
      program_expected[p][first + i] = case_words['h2800 + 'h800 * slot + i][16:0];
    program_output_length[p] = first + length;
  endfunction

  // settings, samples and expected outputs of one slot of a case, usable in either slot
  function automatic int make_program(string name, int slot);
    int p = program_count;
    logic [31:0] address;
    logic [31:0] base = 'h100 + 'h40 * slot;
    if (p == PROGRAMS) fatal("bench", "too many programs");
    program_count++;
    load_case(name);
    program_name[p] = $sformatf("%s slot %0d", name, slot);
    for (int r = 0; r < SLOT_REGS; r++) program_regs[p][r] = slot_reset_value(r);
    for (int i = 0; i < int'(case_words[1]); i++) begin
      address = case_words['h10 + 2 * i];
      if (address >= base && address < base + 4 * SLOT_REGS && address[1:0] == 2'b00)
        program_regs[p][(address - base) / 4] = case_words['h10 + 2 * i + 1];
    end
    program_stream_length[p] = '{0, 0};
    program_output_length[p] = 0;
    append_case_slot(p, name, slot);
    for (int n = 0; n < 2; n++)
      if (program_stream_length[p][n] > 0 && !program_stream[p][n][0][12])
        fatal("case_file", $sformatf("%s: stream %0d does not begin with a start tag", program_name[p], n));
    return p;
  endfunction

  // the same slot running on into the samples and outputs of a later case
  function automatic int continue_program(int p, string name, int slot);
    append_case_slot(p, name, slot);
    program_name[p] = {program_name[p], " and ", name};
    return p;
  endfunction

  function automatic int disabled_program();
    int p = program_count;
    if (p == PROGRAMS) fatal("bench", "too many programs");
    program_count++;
    program_name[p] = "disabled";
    for (int r = 0; r < SLOT_REGS; r++) program_regs[p][r] = slot_reset_value(r);
    program_stream_length[p] = '{0, 0};
    program_output_length[p] = 0;
    return p;
  endfunction

  function automatic bit program_enabled(int p);
    return program_regs[p][0][0];
  endfunction

  function automatic int source_increment(int p, int n);
    case (program_regs[p][1 + n][1:0])
      2'd0: return 256;
      2'd1: return 128;
      default: return 64;
    endcase
  endfunction

  function automatic int source_deskew(int p, int n);
    return int'(program_regs[p][1 + n][14:8]);
  endfunction

  function automatic int source_phase(int p, int n);
    return int'(program_regs[p][1 + n][23:16]);
  endfunction

  // reader: one queue per slot for each source
  // entry: [11:0] sample, [12] start tag, [13] counted in the running record, [29:16] index
  logic [31:0] reader_queue [2][2][$];
  int skip_percent [2] = '{0, 0};
  bit source_idle [2] = '{0, 0};
  bit decoys = 0;
  bit drive_from_queue [2] = '{0, 0};
  logic [1:0] ready_last [2] = '{2'b00, 2'b00};
  logic [1:0] ready_older [2] = '{2'b00, 2'b00};
  int transfers [2][2] = '{'{0, 0}, '{0, 0}};

  // An answer_delay of 2 models a reader with one register too many between its answer and the
  // port, which breaks the ready latency. late_turns leaves the next requests of a slot unanswered.
  int answer_delay = 1;
  int late_turns [2][2] = '{'{0, 0}, '{0, 0}};

  function automatic logic [31:0] make_entry(logic [12:0] word, bit counted, int index);
    return {2'b00, 14'(index), 2'b00, counted, word};
  endfunction

  // checker state
  int active_program [2] = '{-1, -1};
  int next_output [2] = '{0, 0};
  int last_out_cycle [2] = '{0, 0};
  bit gap_check [2] = '{0, 0};
  int phase_state [2][2];
  int consumed [2][2];
  int transfer_cycle [2][2][MAX_SAMPLES];
  int latency_min = 1 << 30;
  int latency_max = -1;
  int latency_samples = 0;
  bit disabled_known [2] = '{0, 0};
  int disabled_since [2] = '{0, 0};
  int turn_parity [2] = '{-1, -1};
  logic [17:0] output_hold = '0;
  int checked_outputs = 0;

  // waits of single samples, from their own transfer to the output of the step that consumed them
  int wait_count [64];

  function automatic void latency_reset();
    latency_min = 1 << 30;
    latency_max = -1;
    latency_samples = 0;
    foreach (wait_count[i]) wait_count[i] = 0;
  endfunction

  // The latency of a step runs from the transfer that completed its inputs, the later one when it
  // consumes from both sources. It is the same for every setting, deskew included. A sample that
  // waited in its holding register for the other source is older than that by the turns it waited.
  function automatic void record_latency(int k, int p);
    int step = next_output[k];
    int sum;
    int index;
    int latency;
    int completed = -1;
    int own [2] = '{-1, -1};
    bit consumes;
    for (int n = 0; n < 2; n++) begin
      if (step == 0) begin
        consumes = 1;
        phase_state[k][n] = source_phase(p, n);
      end else begin
        sum = phase_state[k][n] + source_increment(p, n);
        consumes = sum >= 256;
        phase_state[k][n] = sum % 256;
      end
      if (consumes) begin
        index = consumed[k][n];
        consumed[k][n]++;
        if (index >= MAX_SAMPLES || transfer_cycle[k][n][index] < 0) begin
          fail("consumed_before_transfer", $sformatf(
               "slot %0d output %0d of %s uses source %0d sample %0d, which was never transferred",
               k, step, program_name[p], n, index));
        end else begin
          own[n] = transfer_cycle[k][n][index];
          if (own[n] > completed) completed = own[n];
        end
      end
    end
    if (completed < 0) return;

    latency = cycle - completed;
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    latency_samples++;
    if (latency != SPEC_LATENCY)
      fail("latency", $sformatf("slot %0d output %0d of %s left %0d cycles after the transfer that completed its step",
           k, step, program_name[p], latency));
    for (int n = 0; n < 2; n++)
      if (own[n] >= 0) wait_count[cycle - own[n] < 63 ? cycle - own[n] : 63]++;
  endfunction

  function automatic void check_output();
    int k = int'(math_slot);
    int p = active_program[k];
    logic [16:0] expected;
    if (p < 0) begin
      fail("unexpected_output", $sformatf("slot %0d is not running, got data %h overflow %b",
           k, math_data, math_overflow));
      return;
    end
    if (next_output[k] >= program_output_length[p]) begin
      fail("extra_output", $sformatf("slot %0d gave output %0d of %s, which has %0d",
           k, next_output[k], program_name[p], program_output_length[p]));
      return;
    end
    expected = program_expected[p][next_output[k]];
    if ({math_overflow, math_data} != expected)
      fail("output_data", $sformatf("slot %0d output %0d of %s: expected data %h overflow %b, got data %h overflow %b",
           k, next_output[k], program_name[p], expected[15:0], expected[16], math_data, math_overflow));
    if (gap_check[k] && next_output[k] > 0 && cycle - last_out_cycle[k] != 2)
      fail("output_gap", $sformatf("slot %0d output %0d of %s came %0d cycles after the previous one at full load",
           k, next_output[k], program_name[p], cycle - last_out_cycle[k]));
    record_latency(k, p);
    checked_outputs++;
    next_output[k]++;
    last_out_cycle[k] = cycle;
  endfunction

  function automatic void monitor_ready(logic [1:0] ready_now [2]);
    for (int n = 0; n < 2; n++)
      if (ready_now[n] == 2'b11)
        fail("ready_one_slot", $sformatf("src%0d_ready requests both slots in one cycle", n));
    for (int k = 0; k < 2; k++) begin
      if (ready_now[0][k] || ready_now[1][k]) begin
        if (turn_parity[k] < 0) begin
          turn_parity[k] = cycle % 2;
        end else if (turn_parity[k] != cycle % 2) begin
          fail("ready_turn", $sformatf("slot %0d requests outside its turn", k));
          turn_parity[k] = -1;
        end
      end
      if (disabled_known[k] && cycle > disabled_since[k] + 2)
        for (int n = 0; n < 2; n++)
          if (!ready_now[n][k] && !ready_last[n][k])
            fail("disabled_ready", $sformatf("src%0d_ready[%0d] of a disabled slot is low for two cycles", n, k));
    end
    if (turn_parity[0] >= 0 && turn_parity[0] == turn_parity[1]) begin
      fail("ready_turn", "both slots request in cycles of the same parity");
      turn_parity = '{-1, -1};
    end
  endfunction

  function automatic void take_transfer(int n);
    int k;
    logic [31:0] entry;
    if (!drive_valid[n]) return;
    k = int'(drive_slot[n]);
    if (!ready_last[n][k]) return;
    if (!drive_from_queue[n] || reader_queue[n][k].size() == 0) begin
      fail("bench_reader", $sformatf("source %0d transferred a sample that the reader did not offer", n));
      return;
    end
    entry = reader_queue[n][k].pop_front();
    transfers[n][k]++;
    if (entry[13]) transfer_cycle[k][n][int'(entry[29:16])] = cycle;
  endfunction

  // The reader answers a request in the next cycle with the head of that slot's queue, and it moves
  // on only when the sample was transferred. It may leave a request unanswered, and then it drives
  // valid low or, with decoys, anything that is not a sample for the requesting slot.
  function automatic void drive_reader(int n);
    logic [1:0] request = answer_delay == 2 ? ready_older[n] : ready_last[n];
    logic [31:0] entry;
    logic [31:0] noise;
    int k = request[1] ? 1 : (request[0] ? 0 : -1);
    bit serve = 0;
    if (k >= 0 && !source_idle[n])
      serve = reader_queue[n][k].size() > 0;
    if (serve && skip_percent[n] > 0) serve = random_below(100) >= skip_percent[n];
    if (serve && late_turns[n][k] > 0) begin
      late_turns[n][k]--;
      serve = 0;
    end
    drive_from_queue[n] = 0;
    if (serve) begin
      entry = reader_queue[n][k][0];
      drive_valid[n] = 1'b1;
      drive_slot[n] = k[0];
      drive_data[n] = entry[11:0];
      drive_start[n] = entry[12];
      drive_from_queue[n] = 1;
    end else if (decoys) begin
      noise = random_word();
      drive_valid[n] = noise[0];
      drive_slot[n] = k >= 0 ? !k[0] : noise[1];
      drive_start[n] = noise[2];
      drive_data[n] = noise[27:16];
    end else if (k >= 0) begin
      drive_valid[n] = 1'b0;
    end
  endfunction

  // core clock side: reset rules, transfers, outputs, then the reader's next offer
  always @(posedge clk_core) begin
    logic [1:0] ready_now [2];
    cycle++;
    ready_now[0] = src0_ready;
    ready_now[1] = src1_ready;
    if (!reset_seen) begin
      // nothing is judged before the first reset
    end else if (!rst_core_n) begin
      if (ready_now[0] != 2'b00 || ready_now[1] != 2'b00)
        fail("core_reset_ready", $sformatf("src ready %b %b during rst_core_n", ready_now[0], ready_now[1]));
      if (math_valid)
        fail("core_reset_output", "math_valid high during rst_core_n");
      if ({math_slot, math_overflow, math_data} != '0)
        fail("core_reset_output", $sformatf("math outputs %b %b %h during rst_core_n, expected 0",
             math_slot, math_overflow, math_data));
      note_core_reset();
    end else begin
      monitor_ready(ready_now);
      for (int n = 0; n < 2; n++) take_transfer(n);
      if (math_valid) begin
        check_output();
        output_hold = {math_slot, math_overflow, math_data};
      end else if ({math_slot, math_overflow, math_data} != output_hold) begin
        fail("output_hold", $sformatf("math outputs changed to %b %b %h without math_valid, held %b %b %h",
             math_slot, math_overflow, math_data, output_hold[17], output_hold[16], output_hold[15:0]));
        output_hold = {math_slot, math_overflow, math_data};
      end
    end
    ready_older = ready_last;
    ready_last = ready_now;
    #(CORE_DRIVE);
    for (int n = 0; n < 2; n++) drive_reader(n);
  end

  // start a slot's record: old samples left in the queues are no longer counted and lose their start
  // tags, some of them stay to be dropped, then untagged junk, then the tagged record
  function automatic void start_record(int k, int p, int keep, int junk0, int junk1, bit [1:0] sources);
    int limit;
    int junk;
    logic [31:0] entry;
    active_program[k] = program_enabled(p) ? p : -1;
    next_output[k] = 0;
    for (int n = 0; n < 2; n++) begin
      consumed[k][n] = 0;
      for (int i = 0; i < MAX_SAMPLES; i++) transfer_cycle[k][n][i] = -1;
      limit = keep;
      if (drive_from_queue[n] && int'(drive_slot[n]) == k && limit < 1) limit = 1;
      while (reader_queue[n][k].size() > limit) void'(reader_queue[n][k].pop_back());
      for (int i = 0; i < reader_queue[n][k].size(); i++) begin
        entry = reader_queue[n][k][i];
        entry[13] = 1'b0;
        if (i > 0 || !drive_from_queue[n] || int'(drive_slot[n]) != k) entry[12] = 1'b0;
        reader_queue[n][k][i] = entry;
      end
      junk = n == 0 ? junk0 : junk1;
      for (int i = 0; i < junk; i++)
        reader_queue[n][k].push_back(make_entry(13'(random_word() >> 20), 0, 0));
      if (sources[n]) append_stream(k, p, n, 0, program_stream_length[p][n]);
    end
    if (!program_enabled(p)) begin
      disabled_known[k] = 1;
      disabled_since[k] = cycle;
    end
  endfunction

  function automatic void append_stream(int k, int p, int n, int first, int last);
    for (int i = first; i < last; i++)
      reader_queue[n][k].push_back(make_entry(program_stream[p][n][i], 1, i));
  endfunction

  // APB master
  int pclk_edges = 0;

  always @(posedge pclk) begin
    pclk_edges++;
    if (reset_seen && !presetn && apb_pready) fail("preset_pready", "apb_pready high during presetn");
    if (reset_seen && presetn && apb_pready && !(apb_psel && apb_penable))
      fail("apb_pready", "apb_pready high outside an access phase");
  end

  // one process drives the bus; the tasks below hand it their accesses, which keeps the build small
  bit apb_request = 0;
  bit request_write;
  logic [12:0] request_address;
  logic [31:0] request_wdata;
  logic [31:0] response_rdata;
  apb_result_e response_result;
  int response_waits;
  int response_setup_edge;
  bit preset_recent = 0;
  bit back_to_back = 0;
  realtime access_end = -1.0;

  initial begin
    int waited;
    forever begin
      wait (apb_request);
      waited = 0;
      response_rdata = '0;

      // back to back, the next setup phase follows the last access phase at once
      if (!back_to_back || $realtime != access_end) begin
        @(posedge pclk);
        #(APB_DRIVE);
      end
      apb_paddr = request_address;
      apb_pwrite = request_write;
      apb_pwdata = request_wdata;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      @(posedge pclk);
      if (presetn) begin
        #(APB_DRIVE);
        response_setup_edge = pclk_edges;
        apb_penable = 1'b1;
        forever begin
          @(posedge pclk);
          if (!presetn || apb_pready) break;
          waited++;
          if (waited > APB_TIMEOUT)
            fatal("apb_timeout", $sformatf("%s of 0x%h got no apb_pready in %0d pclk cycles",
                  request_write ? "write" : "read", request_address, APB_TIMEOUT));
        end
      end
      if (!presetn) begin
        // the master shares presetn, so it drops the access
        response_result = APB_ABORTED;
      end else begin
        response_rdata = apb_prdata;
        response_result = apb_pslverr ? APB_ERROR : APB_OKAY;
        response_waits = waited;
        #(APB_DRIVE);
      end
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_request = 0;
      access_end = $realtime;
    end
  end

  task automatic apb_transfer(input bit write, input logic [12:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output apb_result_e result);
    wait (!apb_request);
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    apb_request = 1;
    wait (!apb_request);
    rdata = response_rdata;
    result = response_result;
  endtask

  // A reset pulse or an idle reader beside the main flow of a run comes from a process of its own
  // rather than a fork. The coverage build splits a long run over several functions, and the
  // simulator then loses the state of a fork's join.
  bit pulse_request = 0;
  bit pulse_core;
  bit pulse_on_edge;
  real pulse_delay;
  real pulse_width;
  int pulse_fall_edge;
  int pulse_rise_edge;

  initial begin
    forever begin
      wait (pulse_request);
      if (pulse_on_edge) @(posedge pclk);
      #(pulse_delay);
      if (pulse_core) begin
        rst_core_n = 1'b0;
        note_core_reset();
      end else begin
        presetn = 1'b0;
      end
      pulse_fall_edge = pclk_edges;

      // a width of 0 leaves the reset asserted
      if (pulse_width > 0.0) begin
        #(pulse_width);
        if (pulse_core) begin
          rst_core_n = 1'b1;
        end else begin
          presetn = 1'b1;
          preset_recent = 1;
        end
        pulse_rise_edge = pclk_edges;
      end
      pulse_request = 0;
    end
  end

  // an access with a reset pulse that starts at once, or after the next pclk edge
  task automatic pulse_transfer(bit core, bit on_edge, real delay, real width, bit write, logic [12:0] address,
                                logic [31:0] wdata, output logic [31:0] rdata, output apb_result_e result);
    pulse_core = core;
    pulse_on_edge = on_edge;
    pulse_delay = delay;
    pulse_width = width;
    pulse_request = 1;
    apb_transfer(write, address, wdata, rdata, result);
    wait (!pulse_request);
  endtask

  // STATUS read by an access whose setup phase ends at pclk edge `at`, in the numbering of pclk_edges
  task automatic status_at(int at, output logic [31:0] status, input string check);
    apb_result_e result;
    if (pclk_edges > at - 2) fatal("bench", $sformatf("STATUS read for edge %0d planned too late", at));
    while (pclk_edges < at - 2) begin
      @(posedge pclk);
      #(0.1);
    end
    apb_transfer(0, ADDR_STATUS, 32'h0, status, result);
    preset_recent = 0;
    if (result != APB_OKAY || response_waits != 0)
      fail(check, $sformatf("STATUS read %0d edges after the reset ended %s after %0d wait states", at,
           result_name(result), response_waits));
    if (response_setup_edge != at)
      fatal("bench", $sformatf("STATUS read meant for edge %0d was taken at %0d", at, response_setup_edge));
  endtask

  // STATUS at every pclk edge around a reset pulse, from one read in three edges on each of three
  // pulses. Before each pulse the slots are applied with programs p0 and p1. The pulse falls `delay`
  // after the next pclk edge and stays low for `width`.
  task automatic trace_status(bit core, real delay, real width, int p0, int p1, string check);
    logic [31:0] status;
    logic [2:0] expected;
    int first;
    int fall_edge;
    int rise_edge;
    for (int shift = 0; shift < 3; shift++) begin
      write_slot(0, p0);
      write_slot(1, p1);
      apply_slots(2'b11, p0, p1);
      expect_status({program_enabled(p1), program_enabled(p0), 1'b1}, check);
      #(0.1);
      fall_edge = pclk_edges + 1;
      rise_edge = fall_edge + int'($floor((delay + width) / (2.0 * PCLK_HALF)));
      pulse_core = core;
      pulse_on_edge = 1;
      pulse_delay = delay;
      pulse_width = width;
      pulse_request = 1;

      // core_ready falls by the second edge after rst_core_n, and the slot bits read 0 with it
      if (core) begin
        for (int k = 3 + shift; k <= rise_edge - fall_edge - 2; k += 3) begin
          status_at(fall_edge + k, status, check);
          if (status[0] || status[2:1] != 2'b00)
            fail(check, $sformatf("STATUS %b at edge %0d after rst_core_n fell", status[2:0], k));
        end
      end

      // core_ready rises at the fifth or sixth edge after rst_core_n rises and at the fourth after
      // presetn. The slot bits come back with it after presetn, and after a core reset both slots
      // are disabled.
      first = core ? 1 : 3;
      for (int k = first + shift; k <= first + 8; k += 3) begin
        status_at(rise_edge + k, status, check);
        if (core) expected = {2'b00, k > core_up_edge()};
        else expected = k > PRESET_UP_EDGES ? {program_enabled(p1), program_enabled(p0), 1'b1} : 3'b000;
        if (status[2:0] != expected)
          fail(check, $sformatf("STATUS %b at edge %0d after %s rose, expected %b", status[2:0], k,
               core ? "rst_core_n" : "presetn", expected));
      end
      wait (!pulse_request);
      if (pulse_fall_edge != fall_edge || pulse_rise_edge != rise_edge)
        fatal("bench", "reset pulse off its planned edges");
      if (core) core_back(check);
    end
  endtask

  bit idle_request = 0;

  initial begin
    forever begin
      wait (idle_request);
      idle_stretches(3, 150, 120);
      idle_request = 0;
    end
  end

  function automatic string result_name(apb_result_e result);
    case (result)
      APB_OKAY: return "OKAY";
      APB_ERROR: return "PSLVERR";
      default: return "aborted by presetn";
    endcase
  endfunction

  // table accesses on an idle channel, at 135 and 50 MHz
  bit exact_table_waits = 0;

  // registers answer without wait states, except in the access after presetn that meets the slave's release
  function automatic void check_waits(bit write, logic [12:0] address, apb_result_e result, string check);
    int expected = result == APB_ERROR ? TABLE_REFUSED_WAITS : (write ? TABLE_WRITE_WAITS : TABLE_READ_WAITS);
    string kind = "read";
    if (write) kind = "write";
    if (exact_table_waits && address >= ADDR_TABLE && result != APB_ABORTED && response_waits != expected)
      fail(check, $sformatf("table %s of 0x%h ended %s after %0d wait states, expected %0d", kind, address,
           result_name(result), response_waits, expected));
    if (result != APB_ABORTED && address < ADDR_TABLE && !(write && address == ADDR_APPLY) && !preset_recent
        && response_waits != 0)
      fail(check, $sformatf("%s of 0x%h took %0d wait states", write ? "write" : "read", address, response_waits));
    if (result != APB_ABORTED) preset_recent = 0;
  endfunction

  task automatic reg_write(logic [12:0] address, logic [31:0] data, string check);
    logic [31:0] rdata;
    apb_result_e result;
    apb_transfer(1, address, data, rdata, result);
    if (result != APB_OKAY)
      fail(check, $sformatf("write of %h to 0x%h ended %s", data, address, result_name(result)));
    check_waits(1, address, result, check);
  endtask

  task automatic reg_read(logic [12:0] address, output logic [31:0] data, input string check);
    apb_result_e result;
    apb_transfer(0, address, '0, data, result);
    if (result != APB_OKAY)
      fail(check, $sformatf("read of 0x%h ended %s", address, result_name(result)));
    check_waits(0, address, result, check);
  endtask

  task automatic expect_reg(logic [12:0] address, logic [31:0] expected, string check);
    logic [31:0] data;
    reg_read(address, data, check);
    if (data != expected)
      fail(check, $sformatf("0x%h reads %h, expected %h", address, data, expected));
  endtask

  task automatic expect_error(bit write, logic [12:0] address, logic [31:0] data, string check);
    logic [31:0] rdata;
    apb_result_e result;
    apb_transfer(write, address, data, rdata, result);
    if (result != APB_ERROR)
      fail(check, $sformatf("%s of 0x%h ended %s, expected PSLVERR", write ? "write" : "read",
           address, result_name(result)));
    check_waits(write, address, result, check);
  endtask

  task automatic table_write(int index, logic [31:0] data, string check);
    reg_write(table_address(index), data, check);
  endtask

  task automatic table_read(int index, output logic [31:0] data, input string check);
    reg_read(table_address(index), data, check);
  endtask

  task automatic expect_table(int index, logic [31:0] expected, string check);
    expect_reg(table_address(index), expected, check);
  endtask

  task automatic load_table();
    for (int i = 0; i < TABLE_WORDS; i++) table_write(i, table_words[i], "table_load");
  endtask

  task automatic write_slot(int k, int p);
    for (int r = 0; r < SLOT_REGS; r++)
      reg_write(slot_address(k, r), program_regs[p][r], "slot_config");
  endtask

  task automatic expect_slot(int k, int p, string check);
    for (int r = 0; r < SLOT_REGS; r++)
      expect_reg(slot_address(k, r), program_regs[p][r] & slot_write_mask(r), check);
  endtask

  task automatic expect_slot_reset(string check);
    for (int k = 0; k < 2; k++)
      for (int r = 0; r < SLOT_REGS; r++)
        expect_reg(slot_address(k, r), slot_reset_value(r), check);
  endtask

  // APPLY, and the start of the new records once it has completed
  task automatic apply_slots(bit [1:0] slots, int p0, int p1, int keep = 2, int junk0 = 3, int junk1 = 3,
                             bit [1:0] sources = 2'b11);
    logic [31:0] rdata;
    apb_result_e result;
    for (int k = 0; k < 2; k++)
      if (slots[k]) disabled_known[k] = 0;
    apb_transfer(1, ADDR_APPLY, {30'b0, slots}, rdata, result);
    if (result != APB_OKAY) begin
      fail("apply", $sformatf("APPLY %b ended %s", slots, result_name(result)));
    end else begin
      if (slots[0]) start_record(0, p0, keep, junk0, junk1, sources);
      if (slots[1]) start_record(1, p1, keep, junk0, junk1, sources);
    end
  endtask

  task automatic configure(int p0, int p1);
    write_slot(0, p0);
    write_slot(1, p1);
    apply_slots(2'b11, p0, p1);
  endtask

  // the running bits above are checked by the reset runs, and here only against the enables
  task automatic expect_status(logic [2:0] expected, string check);
    logic [31:0] data;
    reg_read(ADDR_STATUS, data, check);
    if (data[2:0] != expected || data[31:5] != '0 || (data[4:3] & ~data[2:1]) != '0)
      fail(check, $sformatf("STATUS reads %h, expected %b in bits 2:0", data, expected));
  endtask

  task automatic wait_core_ready(string check);
    logic [31:0] data;
    for (int i = 0; i < 40; i++) begin
      reg_read(ADDR_STATUS, data, check);
      if (data[0]) return;
    end
    fatal(check, "STATUS.core_ready stays low after rst_core_n rose");
  endtask

  task automatic wait_outputs(int k, int count, int limit = 20000);
    int waited = 0;
    while (active_program[k] >= 0 && next_output[k] < count) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit)
        fatal("completion", $sformatf("slot %0d gave %0d of %0d outputs of %s in %0d cycles",
              k, next_output[k], count, program_name[active_program[k]], limit));
    end
  endtask

  // every running slot gives all the outputs of its record, and nothing follows
  task automatic wait_done(int limit = 20000);
    int waited = 0;
    int p;
    for (int k = 0; k < 2; k++) begin
      p = active_program[k];
      while (active_program[k] >= 0 && next_output[k] < program_output_length[active_program[k]]) begin
        @(posedge clk_core);
        waited++;
        if (waited > limit) begin
          p = active_program[k];
          fatal("completion", $sformatf(
                "slot %0d gave %0d of %0d outputs of %s in %0d cycles (queued %0d %0d, transferred %0d %0d)",
                k, next_output[k], program_output_length[p], program_name[p], limit,
                reader_queue[0][k].size(), reader_queue[1][k].size(), transfers[0][k], transfers[1][k]));
        end
      end
    end
    repeat (40) @(posedge clk_core);
  endtask

  task automatic wait_queues_empty(int k, int limit, string check);
    int waited = 0;
    while (reader_queue[0][k].size() > 0 || reader_queue[1][k].size() > 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail(check, $sformatf("slot %0d still has %0d and %0d samples queued after %0d cycles",
             k, reader_queue[0][k].size(), reader_queue[1][k].size(), limit));
        return;
      end
    end
  endtask

  function automatic void reader_full();
    skip_percent = '{0, 0};
    source_idle = '{0, 0};
  endfunction

  // The resets are asserted only once the clocks have filled the reset synchronisers with ones, so
  // that flops behind a stopped clock gate see a falling reset edge in a two-state simulation.
  task automatic start_up(bit with_table = 1);
    if (!table_known) load_case("workload");
    #(60.5);
    rst_core_n = 1'b0;
    presetn = 1'b0;
    reset_seen = 1;
    #(96.8);
    presetn = 1'b1;
    preset_recent = 1;
    #(13.9);
    rst_core_n = 1'b1;
    wait_core_ready("power_on");
    disabled_known = '{1, 1};
    disabled_since = '{cycle, cycle};
    expect_reg(ADDR_ID, {ID_PREFIX, 8'(case_taps)}, "id");
    if (with_table) load_table();
  endtask

  // the core reset drops every record; the slots come back disabled
  function automatic void note_core_reset();
    active_program = '{-1, -1};
    gap_check = '{0, 0};
    disabled_known = '{0, 0};
    turn_parity = '{-1, -1};
    output_hold = '0;
  endfunction

  task automatic core_reset_pulse(real width);
    rst_core_n = 1'b0;
    note_core_reset();
    #(width);
    rst_core_n = 1'b1;
  endtask

  task automatic core_back(string check);
    wait_core_ready(check);
    disabled_known = '{1, 1};
    disabled_since = '{cycle, cycle};
  endtask

  // presetn rises between pclk edges
  task automatic preset_pulse(real offset, real width);
    @(posedge pclk);
    #(offset);
    presetn = 1'b0;
    #(width);
    presetn = 1'b1;
    preset_recent = 1;
  endtask

  task automatic wait_pclk_edge(int edge_number);
    while (pclk_edges < edge_number) @(posedge pclk);
  endtask

  function automatic void print_latency(string label);
    if (latency_samples > 0)
      $display("latency %s: %0d to %0d cycles over %0d samples", label, latency_min, latency_max, latency_samples);
  endfunction

  // runs
  task automatic run_workload();
    int p0 = make_program("workload", 0);
    int p1 = make_program("workload", 1);
    int window;
    int count = 0;
    int throughput;
    start_up();
    reader_full();
    latency_reset();
    configure(p0, p1);
    gap_check = '{1, 1};

    // sustained window, both slots at full rate
    wait_outputs(0, 40);
    wait_outputs(1, 40);
    window = 2 * (program_output_length[p0] < program_output_length[p1] ? program_output_length[p0]
                                                                        : program_output_length[p1]) - 200;
    if (window > 1000) window = 1000;
    if (window < 100) fatal("case_file", "workload too short for a throughput window");
    repeat (window) begin
      @(posedge clk_core);
      if (math_valid) count++;
    end
    throughput = count * 100 / window;
    wait_done();
    $display("FIGURE throughput_pct %0d", throughput);
    $display("FIGURE latency_cycles %0d", latency_max);
    print_latency("workload");
    if (throughput < 100)
      fail("throughput", $sformatf("%0d math samples in %0d cycles at full load", count, window));
    if (latency_samples == 0) fail("latency", "no latency measured");
    if (latency_max > LATENCY_LIMIT)
      fail("latency", $sformatf("%0d cycles from transfer to output, limit %0d", latency_max, LATENCY_LIMIT));
  endtask

  task automatic run_latency();
    string names [7] = '{"workload", "rates_a", "rates_b", "rates_c", "rates_d", "single", "alone_c"};
    int p0;
    int p1;
    int all_min = 1 << 30;
    int all_max = -1;
    start_up();
    reader_full();
    foreach (names[i]) begin
      p0 = make_program(names[i], 0);
      p1 = make_program(names[i], 1);
      gap_check = '{0, 0};
      latency_reset();
      configure(p0, p1);
      gap_check = '{1, 1};
      wait_done();
      print_latency(names[i]);
      if (latency_samples == 0) fail("latency", $sformatf("no latency measured in %s", names[i]));
      if (latency_min < all_min) all_min = latency_min;
      if (latency_max > all_max) all_max = latency_max;
      if (latency_min != latency_max)
        fail("latency", $sformatf("%s: latency varies from %0d to %0d cycles", names[i], latency_min, latency_max));
    end
    if (all_min != all_max)
      fail("latency", $sformatf("latency differs between settings, %0d to %0d cycles", all_min, all_max));
    if (all_max != SPEC_LATENCY)
      fail("latency", $sformatf("latency %0d to %0d cycles, specified %0d", all_min, all_max, SPEC_LATENCY));

    // Source 1 answers slot 0 one turn late, and later three turns late. The source 0 sample of
    // that step waits in its holding register and leaves 20 or 24 cycles after its own transfer,
    // while the step still leaves 18 cycles after the transfer that completed it.
    p0 = make_program("workload", 0);
    p1 = make_program("workload", 1);
    gap_check = '{0, 0};
    latency_reset();
    configure(p0, p1);
    gap_check = '{0, 1};
    wait_outputs(0, 100);
    late_turns[1][0] = 1;
    wait_outputs(0, 200);
    late_turns[1][0] = 3;
    wait_done();
    print_latency("late turns");
    $display("late turns: %0d, %0d and %0d samples left 18, 20 and 24 cycles after their own transfer",
             wait_count[SPEC_LATENCY], wait_count[SPEC_LATENCY + 2], wait_count[SPEC_LATENCY + 6]);
    if (late_turns[1][0] != 0) fail("late_turns", "source 1 did not leave its requests unanswered");
    for (int i = 0; i < 64; i++) begin
      if (i == SPEC_LATENCY + 2 || i == SPEC_LATENCY + 6) begin
        if (wait_count[i] != 1)
          fail("late_turns", $sformatf("%0d samples left %0d cycles after their own transfer, expected 1",
               wait_count[i], i));
      end else if (i != SPEC_LATENCY && wait_count[i] != 0) begin
        fail("late_turns", $sformatf("%0d samples left %0d cycles after their own transfer", wait_count[i], i));
      end
    end
  endtask

  task automatic run_rates();
    string names [6] = '{"deskew_a", "deskew_b", "rates_a", "rates_b", "rates_c", "rates_d"};
    int p0;
    int p1;
    start_up();
    reader_full();
    decoys = 1;
    foreach (names[i]) begin
      // the rate cases also run with their slots swapped
      if (i < 2) begin
        p0 = make_program(names[i], 0);
        p1 = make_program(names[i], 1);
      end else begin
        p0 = make_program(names[i], 1);
        p1 = make_program(names[i], 0);
      end
      gap_check = '{0, 0};
      configure(p0, p1);
      gap_check = '{1, 1};
      wait_done();
    end
  endtask

  task automatic idle_stretches(int count, int busy, int idle);
    repeat (count) begin
      repeat (busy) @(posedge clk_core);
      source_idle = '{1, 1};
      repeat (idle) @(posedge clk_core);
      source_idle = '{0, 0};
    end
  endtask

  task automatic run_order();
    int work0 = make_program("workload", 0);
    int work1 = make_program("workload", 1);
    int rates0 = make_program("rates_b", 0);
    int rates1 = make_program("rates_b", 1);
    int single0 = make_program("single", 0);
    int off = disabled_program();
    int seen;
    start_up();
    decoys = 1;

    // readers that skip requests and go idle
    skip_percent = '{30, 30};
    configure(work0, work1);
    idle_request = 1;
    wait_done(40000);
    wait (!idle_request);

    // one source served late
    skip_percent = '{0, 75};
    configure(rates0, rates1);
    wait_done(40000);

    // slot 0 at R (4, 1) against slot 1 at R (1, 1); slot 0's source 0 queue runs dry after its apply
    reader_full();
    configure(rates1, single0);
    gap_check[1] = 1;
    wait_outputs(0, 40);
    write_slot(0, rates1);
    apply_slots(2'b01, rates1, -1, 2, 3, 2, 2'b10);
    repeat (250) @(posedge clk_core);
    if (next_output[0] != 0)
      fail("dry_queue", $sformatf("slot 0 gave %0d outputs without source 0 samples", next_output[0]));
    append_stream(0, rates1, 0, 0, program_stream_length[rates1][0]);
    wait_done();
    gap_check = '{0, 0};

    // slot 0 loses source 1 in mid-record while slot 1 runs on
    write_slot(0, work0);
    write_slot(1, work1);
    apply_slots(2'b11, work0, work1, 2, 3, 2, 2'b00);
    append_stream(0, work0, 0, 0, program_stream_length[work0][0]);
    append_stream(0, work0, 1, 0, 150);
    append_stream(1, work1, 0, 0, program_stream_length[work1][0]);
    append_stream(1, work1, 1, 0, program_stream_length[work1][1]);
    gap_check[1] = 1;
    wait_outputs(0, 150);
    seen = next_output[0];
    repeat (200) @(posedge clk_core);
    if (next_output[0] != seen)
      fail("dry_queue", $sformatf("slot 0 went on from %0d to %0d outputs without samples", seen, next_output[0]));
    append_stream(0, work0, 1, 150, program_stream_length[work0][1]);
    wait_done();

    // A reader one cycle late, with both slots running, answers every request in a cycle in which
    // only the other slot's request counts. Nothing is transferred and no output leaves, both after
    // an apply and in mid-record, and the records go on unharmed once it answers in time.
    decoys = 0;
    gap_check = '{0, 0};
    answer_delay = 2;
    configure(work0, work1);
    expect_no_traffic(400, "late_reader");
    answer_delay = 1;
    wait_outputs(0, 150);
    wait_outputs(1, 150);
    answer_delay = 2;
    repeat (SPEC_LATENCY + 4) @(posedge clk_core);
    expect_no_traffic(400, "late_reader");
    answer_delay = 1;
    wait_done();

    // the same with slot 1 disabled, which requests in every one of its turns
    answer_delay = 2;
    configure(single0, off);
    expect_no_traffic(400, "late_reader");
    answer_delay = 1;
    wait_done();
  endtask

  task automatic expect_no_traffic(int window, string check);
    int moved = transfers[0][0] + transfers[0][1] + transfers[1][0] + transfers[1][1];
    int outputs = next_output[0] + next_output[1];
    int valid = 0;
    repeat (window) begin
      @(posedge clk_core);
      if (math_valid) valid++;
    end
    moved = transfers[0][0] + transfers[0][1] + transfers[1][0] + transfers[1][1] - moved;
    outputs = next_output[0] + next_output[1] - outputs;
    if (moved != 0 || valid != 0 || outputs != 0)
      fail(check, $sformatf("%0d transfers and %0d outputs (math_valid in %0d cycles) in %0d cycles", moved,
           outputs, valid, window));
  endtask

  task automatic run_apply();
    int work0 = make_program("workload", 0);
    int long1 = continue_program(make_program("workload", 1), "apply_b", 1);
    int new0 = make_program("apply_b", 0);
    int single0 = make_program("single", 0);
    int single1 = make_program("single", 1);
    int work1 = make_program("workload", 1);
    int one_behind = make_program("late_source", 0);
    int two_behind = make_program("late_source", 1);
    start_up();
    reader_full();
    decoys = 1;

    // new settings for slot 0 while slot 1 runs at full load
    configure(work0, long1);
    gap_check = '{1, 1};
    wait_outputs(0, 150);
    gap_check[0] = 0;
    write_slot(0, new0);
    apply_slots(2'b01, new0, -1, 3, 5, 4);
    wait_done();
    if (next_output[1] != program_output_length[long1])
      fail("apply", "slot 1 lost outputs while slot 0 was applied");

    // slot 1 disabled while its samples are still sent, slot 0 unaffected
    gap_check = '{0, 0};
    configure(single0, work1);
    gap_check = '{1, 1};
    wait_outputs(1, 100);
    write_slot(1, single1);
    apply_slots(2'b10, -1, single1, 20, 0, 0);
    wait_done();
    wait_queues_empty(1, 2000, "disabled_slot_drops");
    expect_status(3'b011, "status");

    // the record starts at the start tags, after untagged samples of unequal counts
    write_slot(1, work1);
    apply_slots(2'b10, -1, work1, 0, 6, 1);
    wait_done();
    expect_status(3'b111, "status");

    // source 1 owes slot 0 one first sample: applied again, then disabled and enabled before or
    // after that sample comes
    behind_records(0, one_behind, 1, 0, 0, 1);
    behind_records(0, one_behind, 1, 1, 0, 0, 1);
    behind_records(0, one_behind, 1, 1, 1, 0);

    // source 0 owes two, after two further applies, and the same in slot 1, where the early
    // source's newest first sample comes while the late source still owes
    behind_records(0, two_behind, 0, 0, 0, 0, 1);
    behind_records(1, one_behind, 1, 0, 0, 0, 1);
    behind_records(1, two_behind, 0, 1, 1, 0);
    behind_records(1, two_behind, 0, 1, 0, 0, 1);
    expect_status(3'b111, "status");
  endtask

  task automatic run_saturation();
    int p0 = make_program("saturation", 0);
    int p1 = make_program("saturation", 1);
    int round0 = make_program("rounding", 0);
    int round1 = make_program("rounding", 1);
    int overflows = 0;

    // capture mode: functional clocks with the reset synchronisers bypassed
    test_mode = 1'b1;
    start_up();
    reader_full();
    configure(p0, p1);
    gap_check = '{1, 1};
    wait_done();
    for (int k = 0; k < 2; k++)
      for (int i = 0; i < program_output_length[k == 0 ? p0 : p1]; i++)
        overflows += int'(program_expected[k == 0 ? p0 : p1][i][16]);
    if (overflows == 0) fail("case_file", "the saturation case sets no overflow flag");

    // sums held at the rounding steps of the biquad and of the product
    gap_check = '{0, 0};
    configure(round0, round1);
    gap_check = '{1, 1};
    wait_outputs(0, 200);
    wait_outputs(1, 200);

    // With the synchronisers bypassed, a core reset that meets no clock edge must still drop every
    // sample in flight and disable both slots. Any output after it fails as unexpected.
    @(posedge clk_core);
    #(1.7);
    core_reset_pulse(2.1);
    repeat (60) @(posedge clk_core);
    core_back("capture_core_reset");
    repeat (20) @(posedge clk_core);
    gap_check = '{0, 0};
    configure(round0, round1);
    gap_check = '{1, 1};
    wait_done();

    // the same for presetn, which returns the staging registers and TABLE_MASK to their reset values
    reg_write(ADDR_TABLE_MASK, 32'h3C96_A55A, "capture_preset");
    @(posedge pclk);
    #(6.2);
    presetn = 1'b0;
    #(2.3);
    presetn = 1'b1;
    preset_recent = 1;
    expect_reg(ADDR_TABLE_MASK, 32'hFFFF_FFFF, "capture_preset");
    expect_slot_reset("capture_preset");
    expect_status(3'b111, "capture_preset");
  endtask

  task automatic run_apb();
    int single0 = make_program("single", 0);
    int single1 = make_program("single", 1);
    int off = disabled_program();
    logic [12:0] unmapped [12] = '{13'h010, 13'h014, 13'h040, 13'h0FC, 13'h128, 13'h13C,
                                   13'h168, 13'h17C, 13'h180, 13'h200, 13'h800, 13'hFFC};
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5};
    logic [31:0] merged;
    start_up(0);
    exact_table_waits = 1;

    // reset values
    expect_status(3'b001, "apb_reset_value");
    expect_reg(ADDR_TABLE_MASK, 32'hFFFF_FFFF, "apb_reset_value");
    expect_reg(ADDR_APPLY, 32'h0, "apb_reset_value");
    expect_slot_reset("apb_reset_value");

    // write and read back
    foreach (patterns[i]) begin
      reg_write(ADDR_TABLE_MASK, patterns[i], "apb_readback");
      for (int k = 0; k < 2; k++)
        for (int r = 0; r < SLOT_REGS; r++) reg_write(slot_address(k, r), patterns[i], "apb_readback");
      expect_reg(ADDR_TABLE_MASK, patterns[i], "apb_readback");
      for (int k = 0; k < 2; k++)
        for (int r = 0; r < SLOT_REGS; r++)
          expect_reg(slot_address(k, r), patterns[i] & slot_write_mask(r), "apb_readback");
    end
    for (int k = 0; k < 2; k++)
      for (int r = 0; r < SLOT_REGS; r++)
        reg_write(slot_address(k, r), 32'h1357_9BDF * (2 * r + 20 * k + 1), "apb_readback");
    for (int k = 0; k < 2; k++)
      for (int r = 0; r < SLOT_REGS; r++)
        expect_reg(slot_address(k, r), (32'h1357_9BDF * (2 * r + 20 * k + 1)) & slot_write_mask(r), "apb_readback");

    // byte address bits ignored
    reg_write(slot_address(0, 3) | 13'h3, 32'h0000_4321, "apb_byte_address");
    expect_reg(slot_address(0, 3), 32'h0000_4321, "apb_byte_address");

    // read-only registers ignore writes
    reg_write(ADDR_ID, 32'h0, "apb_read_only");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF, "apb_read_only");
    expect_reg(ADDR_ID, {ID_PREFIX, 8'(case_taps)}, "id");
    expect_status(3'b001, "apb_read_only");

    // unmapped addresses
    foreach (unmapped[i]) begin
      expect_error(1, unmapped[i], 32'hFFFF_FFFF, "apb_unmapped");
      expect_error(0, unmapped[i], 32'h0, "apb_unmapped");
    end
    expect_reg(ADDR_TABLE_MASK, 32'h5A5A_A5A5, "apb_unmapped");
    expect_reg(slot_address(0, 3), 32'h0000_4321, "apb_unmapped");
    for (int k = 0; k < 2; k++)
      for (int r = 0; r < SLOT_REGS; r++)
        if (k != 0 || r != 3)
          expect_reg(slot_address(k, r), (32'h1357_9BDF * (2 * r + 20 * k + 1)) & slot_write_mask(r), "apb_unmapped");

    // APPLY of no slot completes without effect
    reg_write(ADDR_APPLY, 32'h0, "apb_apply_none");
    expect_status(3'b001, "apb_apply_none");

    // the table in two masked halves, each write carrying the other half inverted, back to back
    back_to_back = 1;
    reg_write(ADDR_TABLE_MASK, 32'h0000_FFFF, "table_mask");
    for (int i = 0; i < TABLE_WORDS; i++) table_write(i, table_words[i] ^ 32'hFFFF_0000, "table_mask");
    reg_write(ADDR_TABLE_MASK, 32'hFFFF_0000, "table_mask");
    for (int i = 0; i < TABLE_WORDS; i++) table_write(i, table_words[i] ^ 32'h0000_FFFF, "table_mask");
    reg_write(ADDR_TABLE_MASK, 32'hFFFF_FFFF, "table_mask");
    for (int i = 0; i < TABLE_WORDS; i++) expect_table(i, table_words[i], "table_readback");
    back_to_back = 0;

    // a scattered mask on one word
    table_write(5, 32'h0F0F_3C3C, "table_mask");
    reg_write(ADDR_TABLE_MASK, 32'h00FF_F00F, "table_mask");
    table_write(5, 32'hF0F0_C3C3, "table_mask");
    merged = (32'h0F0F_3C3C & ~32'h00FF_F00F) | (32'hF0F0_C3C3 & 32'h00FF_F00F);
    reg_write(ADDR_TABLE_MASK, 32'hFFFF_FFFF, "table_mask");
    expect_table(5, merged, "table_mask");
    table_write(5, table_words[5], "table_mask");

    // table access while a slot is enabled
    reader_full();
    write_slot(0, single0);
    write_slot(1, single1);
    apply_slots(2'b11, single0, single1);
    expect_status(3'b011, "status");
    expect_error(1, table_address(7), ~table_words[7], "table_while_enabled");
    expect_error(0, table_address(7), 32'h0, "table_while_enabled");
    expect_error(1, table_address(1023), 32'h0, "table_while_enabled");
    wait_done();
    write_slot(0, off);
    write_slot(1, off);
    apply_slots(2'b11, off, off);
    expect_status(3'b001, "status");
    expect_table(7, table_words[7], "table_while_enabled");
    expect_table(1023, table_words[1023], "table_while_enabled");
  endtask

  task automatic run_core_reset();
    int work0 = make_program("workload", 0);
    int work1 = make_program("workload", 1);
    int cut = 517;
    int word;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] rdata;
    apb_result_e result;
    apb_result_e cut_result;
    start_up(0);

    // core reset in the middle of loading the table
    for (int i = 0; i < TABLE_WORDS; i++) table_write(i, ~table_words[i], "table_load");
    for (int i = 0; i < cut; i++) table_write(i, table_words[i], "table_load");
    pulse_transfer(1, 0, 47.3, 0.0, 1, table_address(cut), table_words[cut], rdata, cut_result);
    apb_transfer(1, table_address(cut + 1), table_words[cut + 1], rdata, result);
    if (result != APB_ERROR)
      fail("table_during_core_reset", $sformatf("table write during rst_core_n ended %s", result_name(result)));
    #(33.1);
    rst_core_n = 1'b1;
    core_back("core_reset_table");
    for (int i = 0; i < TABLE_WORDS; i++) begin
      table_read(i, value, "core_reset_table");
      if (i < cut || (i == cut && cut_result == APB_OKAY)) begin
        if (value != table_words[i])
          fail("core_reset_table", $sformatf("word %0d reads %h, written %h", i, value, table_words[i]));
      end else if (i == cut) begin
        if (value != table_words[i] && value != ~table_words[i])
          fail("core_reset_table", $sformatf("word %0d cut by the reset reads %h, old %h new %h",
               i, value, ~table_words[i], table_words[i]));
      end else if (value != ~table_words[i]) begin
        fail("core_reset_table", $sformatf("word %0d reads %h, not written since %h", i, value, ~table_words[i]));
      end
    end
    for (int i = cut; i < TABLE_WORDS; i++) table_write(i, table_words[i], "table_load");

    // core reset alone in mid-traffic
    reader_full();
    decoys = 1;
    configure(work0, work1);
    gap_check = '{1, 1};
    wait_outputs(0, 120);
    wait_outputs(1, 120);
    @(posedge clk_core);
    #(2.9);
    rst_core_n = 1'b0;
    note_core_reset();
    wait_pclk_edge(pclk_edges + 3);
    expect_status(3'b000, "core_reset_status");
    #(13.3);
    rst_core_n = 1'b1;
    core_back("core_reset_traffic");
    expect_status(3'b001, "core_reset_slots");
    expect_slot(0, work0, "core_reset_staging");
    expect_slot(1, work1, "core_reset_staging");
    for (int i = 0; i < 8; i++) expect_table(131 * i, table_words[131 * i], "core_reset_table");
    apply_slots(2'b11, work0, work1, 4, 3, 2);
    gap_check = '{1, 1};
    wait_done();
    gap_check = '{0, 0};

    // an access in the first pclk cycle after rst_core_n rises
    for (int kind = 0; kind < 5; kind++) begin
      @(posedge pclk);
      #(5.3 + 1.9 * kind);
      core_reset_pulse(61.7);
      case (kind)
        0: begin
          apb_transfer(1, table_address(33), ~table_words[33], rdata, result);
          if (result != APB_ERROR || response_waits != 0)
            fail("core_reset_first_access", $sformatf("table write ended %s after %0d wait states",
                 result_name(result), response_waits));
        end
        1: begin
          apb_transfer(1, ADDR_APPLY, 32'h1, rdata, result);
          if (result != APB_ERROR || response_waits != 0)
            fail("core_reset_first_access", $sformatf("APPLY ended %s after %0d wait states",
                 result_name(result), response_waits));
        end
        2: begin
          apb_transfer(1, slot_address(1, 4), 32'h0001_2345, rdata, result);
          if (result != APB_OKAY)
            fail("core_reset_first_access", $sformatf("staging write ended %s", result_name(result)));
        end
        3: begin
          apb_transfer(0, table_address(33), 32'h0, rdata, result);
          if (result != APB_ERROR || response_waits != 0)
            fail("core_reset_first_access", $sformatf("table read ended %s after %0d wait states",
                 result_name(result), response_waits));
        end
        default: begin
          apb_transfer(0, ADDR_STATUS, 32'h0, rdata, result);
          if (result != APB_OKAY || rdata[0])
            fail("core_reset_first_access", $sformatf("STATUS read ended %s with %h", result_name(result), rdata));
        end
      endcase
      core_back("core_reset_first_access");
    end
    expect_status(3'b001, "core_reset_first_access");
    expect_reg(slot_address(1, 4), 32'h0001_2345, "core_reset_first_access");
    expect_table(33, table_words[33], "core_reset_first_access");
    repeat (30) @(posedge clk_core);

    // a short core reset during a table write; the access after the PSLVERR window is served
    for (int i = 0; i < 12; i++) begin
      word = 200 + 37 * i;
      old_value = 32'h3C5A_0000 | 32'(i);
      new_value = ~old_value;
      table_write(word, old_value, "short_core_reset");
      pulse_transfer(1, 1, 20.0 * i + 3.6 + 3.1 * (i % 4), 3.1, 1, table_address(word), new_value, rdata,
                     cut_result);
      wait_pclk_edge(pulse_rise_edge + 2);
      wait_pclk_edge(pulse_rise_edge + core_up_edge() - 1);
      apb_transfer(0, table_address(word), 32'h0, value, result);
      if (result != APB_OKAY)
        fail("short_core_reset", $sformatf("table read after the PSLVERR window ended %s", result_name(result)));
      else if (value != new_value && (value != old_value || cut_result == APB_OKAY))
        fail("short_core_reset", $sformatf("word %0d reads %h after a write of %h over %h that ended %s",
             word, value, new_value, old_value, result_name(cut_result)));
      table_write(word + 1, new_value ^ 32'h0000_FF00, "short_core_reset");
      expect_table(word + 1, new_value ^ 32'h0000_FF00, "short_core_reset");
      expect_table(word, value, "short_core_reset");
      disabled_known = '{1, 1};
      disabled_since = '{cycle, cycle};
    end

    // a table read waiting while rst_core_n falls 5 ns before a pclk edge
    for (int i = 0; i < 8; i++) begin
      word = 700 + 13 * i;
      pulse_transfer(1, 1, 20.0 * i + 15.0, 7.3, 0, table_address(word), 32'h0, value, cut_result);
      if (cut_result == APB_OKAY && value != table_words[word])
        fail("core_reset_table_read", $sformatf("word %0d read %h across rst_core_n, holds %h", word, value,
             table_words[word]));
      core_back("core_reset_table_read");
      expect_table(word, table_words[word], "core_reset_table_read");
    end

    // STATUS in each pclk cycle around core resets that cut running slots
    trace_status(1, 7.3, 250.0, work0, work1, "core_reset_status");

    // no other word was touched, and traffic runs after all this
    for (int i = 0; i < 12; i++) begin
      table_write(200 + 37 * i, table_words[200 + 37 * i], "table_load");
      table_write(201 + 37 * i, table_words[201 + 37 * i], "table_load");
    end
    for (int i = 0; i < TABLE_WORDS; i++) expect_table(i, table_words[i], "short_core_reset");
    configure(work0, work1);
    gap_check = '{1, 1};
    wait_done();
  endtask

  task automatic run_preset();
    int work0 = make_program("workload", 0);
    int long1 = continue_program(make_program("workload", 1), "apply_b", 1);
    int cut0 = make_program("rates_a", 0);
    int new0 = make_program("apply_b", 0);
    int off = disabled_program();
    int word;
    int seen;
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] mask;
    apb_result_e result;
    apb_result_e cut_result;
    start_up();
    reader_full();
    decoys = 1;
    configure(work0, long1);
    gap_check = '{1, 1};
    wait_outputs(0, 60);
    wait_outputs(1, 60);

    // presetn alone in mid-traffic
    preset_pulse(7.1, 93.7);
    expect_reg(ADDR_TABLE_MASK, 32'hFFFF_FFFF, "preset_staging");
    expect_slot_reset("preset_staging");
    expect_reg(ADDR_ID, {ID_PREFIX, 8'(case_taps)}, "id");
    expect_status(3'b111, "preset_status");
    wait_outputs(0, 200);

    // an access in the first pclk cycle after presetn rises
    preset_pulse(9.3, 61.3);
    apb_transfer(1, slot_address(0, 3), 32'h0000_1357, rdata, result);
    if (result != APB_OKAY)
      fail("preset_first_access", $sformatf("staging write ended %s", result_name(result)));
    expect_reg(slot_address(0, 3), 32'h0000_1357, "preset_first_access");
    preset_pulse(12.7, 47.9);
    apb_transfer(0, ADDR_TABLE_MASK, 32'h0, rdata, result);
    if (result != APB_OKAY || rdata != 32'hFFFF_FFFF)
      fail("preset_first_access", $sformatf("TABLE_MASK read ended %s with %h", result_name(result), rdata));
    wait_outputs(0, 300);

    // presetn in the middle of an apply: the core applies the cut settings or none, and the next
    // apply completes with its own
    gap_check[0] = 0;
    for (int i = 0; i < 6; i++) begin
      write_slot(0, cut0);
      disabled_known[0] = 0;
      pulse_transfer(0, 1, 20.0 + 40.0 * i + 3.3, 53.3, 1, ADDR_APPLY, 32'h1, rdata, cut_result);

      // applied at once, the reset values of the staging registers disable the slot
      if (i % 2 == 0) begin
        apply_slots(2'b01, off, -1);
        repeat (40) @(posedge clk_core);

      // a slot that has stopped took the cut settings, and must now run them from its start tags
      end else if (cut_result == APB_OKAY) begin
        start_record(0, cut0, 2, 3, 3, 2'b11);
      end else begin
        repeat (60) @(posedge clk_core);
        seen = next_output[0];
        repeat (60) @(posedge clk_core);
        if (next_output[0] == seen) start_record(0, cut0, 2, 3, 3, 2'b11);
        else if (next_output[0] < seen + 25)
          fail("preset_apply", $sformatf("slot 0 gave %0d outputs in 60 cycles after a cut apply", next_output[0] - seen));
      end
      if (active_program[0] >= 0) wait_outputs(0, next_output[0] + 30);
      write_slot(0, new0);
      apply_slots(2'b01, new0, -1);
      wait_outputs(0, 40);
    end
    wait_outputs(0, program_output_length[new0]);
    wait_outputs(1, 900);

    // presetn in the middle of a table write
    write_slot(0, off);
    write_slot(1, off);
    apply_slots(2'b11, off, off);
    for (int i = 0; i < 8; i++) begin
      word = 600 + 29 * i;
      old_value = 32'h9C00_0063 ^ (32'(i) << 8);
      new_value = ~old_value;
      mask = 32'h00FF_F0F0 ^ (32'h0101_0101 * i);
      table_write(word, old_value, "preset_table");
      reg_write(ADDR_TABLE_MASK, mask, "preset_table");
      pulse_transfer(0, 1, 20.0 * i + 3.7 + 2.3 * (i % 3), 41.3, 1, table_address(word), new_value, rdata,
                     cut_result);
      expect_reg(ADDR_TABLE_MASK, 32'hFFFF_FFFF, "preset_table");
      apb_transfer(0, table_address(word), 32'h0, value, result);
      if (result != APB_OKAY)
        fail("preset_table", $sformatf("table read after presetn ended %s", result_name(result)));
      else if (value != ((old_value & ~mask) | (new_value & mask))
               && (value != old_value || cut_result == APB_OKAY))
        fail("preset_table", $sformatf("word %0d reads %h after a write of %h mask %h over %h that ended %s",
             word, value, new_value, mask, old_value, result_name(cut_result)));
      table_write(word + 1, new_value ^ 32'h00F0_0F00, "preset_table");
      expect_table(word + 1, new_value ^ 32'h00F0_0F00, "preset_table");
      expect_table(word, value, "preset_table");
    end

    // APPLY in the first pclk cycle after presetn takes the reset settings
    write_slot(0, work0);
    apply_slots(2'b01, work0, -1);
    expect_status(3'b011, "status");
    preset_pulse(5.9, 44.1);
    apply_slots(2'b01, off, -1);
    expect_status(3'b001, "preset_first_apply");

    // no other word was touched, and traffic runs after all this
    for (int i = 0; i < 8; i++) begin
      table_write(600 + 29 * i, table_words[600 + 29 * i], "table_load");
      table_write(601 + 29 * i, table_words[601 + 29 * i], "table_load");
    end
    for (int i = 0; i < TABLE_WORDS; i++) expect_table(i, table_words[i], "preset_table");
    configure(work0, long1);
    gap_check = '{1, 1};
    wait_outputs(0, 100);
    wait_outputs(1, 100);

    // STATUS in each pclk cycle after presetn, while both slots run
    trace_status(0, 5.1, 70.0, work0, long1, "preset_status");
    wait_outputs(0, 100);
    wait_outputs(1, 100);
  endtask

  // op 3 takes source 0 alone, at every rate, deskew and filter setting, and in either slot
  task automatic run_alone();
    string names [2] = '{"alone_a", "alone_b"};
    int p0;
    int p1;
    start_up();
    reader_full();
    decoys = 1;
    foreach (names[i]) begin
      for (int swap = 0; swap < 2; swap++) begin
        p0 = make_program(names[i], swap);
        p1 = make_program(names[i], 1 - swap);
        gap_check = '{0, 0};
        configure(p0, p1);
        gap_check = '{1, 1};
        wait_done();
      end
    end
  endtask

  // Only SLOTk_CTRL is written between the applies, so the switch changes the operation alone.
  task automatic switch_operation(int k, int other, int sum, int alone);
    gap_check = '{0, 0};
    if (k == 0) configure(sum, other);
    else configure(other, sum);
    gap_check = '{1, 1};
    for (int r = 1; r < SLOT_REGS; r++)
      if (program_regs[alone][r] != program_regs[sum][r])
        fatal("case_file", "alone_c has other settings than the operation in its two slots");
    for (int round = 0; round < 2; round++) begin
      wait_outputs(k, 150);
      gap_check[k] = 0;
      reg_write(slot_address(k, 0), program_regs[round == 0 ? alone : sum][0], "switch");
      if (k == 0) apply_slots(2'b01, round == 0 ? alone : sum, -1, 3, 5, 4);
      else apply_slots(2'b10, -1, round == 0 ? alone : sum, 3, 4, 5);
      gap_check[k] = 1;
    end
    if (next_output[1 - k] >= program_output_length[other])
      fatal("bench", "the other slot ended before the second switch");
    wait_done();
  endtask

  task automatic run_switch();
    int alone = make_program("alone_c", 0);
    int sum = make_program("alone_c", 1);
    int long = continue_program(make_program("workload", 1), "apply_b", 1);
    logic [31:0] id;
    start_up();
    reader_full();
    decoys = 1;

    // version field of ID
    reg_read(ADDR_ID, id, "id_version");
    if (id[15:8] != ID_VERSION)
      fail("id_version", $sformatf("ID reads %h, version %h, expected %h", id, id[15:8], ID_VERSION));

    // both operations side by side, on the same samples
    configure(alone, sum);
    gap_check = '{1, 1};
    wait_done();

    // a running slot switched from the sum to op 3 and back while the other slot runs
    switch_operation(0, long, sum, alone);
    switch_operation(1, long, sum, alone);
  endtask

  // Records that a late source still owes
  // Slot 0 is applied again after one source has sent the first sample of its record and the other
  // has not. The reader keeps the late source's samples, so those older first samples still arrive,
  // and the slot must drop them and start both sources from the newest record. The older records
  // carry values of their own, so a shifted start shows in every output.
  function automatic int record_count(int p, int n);
    int count = 0;
    for (int i = 0; i < program_stream_length[p][n]; i++)
      if (program_stream[p][n][i][12]) count++;
    return count;
  endfunction

  // words of the record that begins at tagged word number r of the stream
  function automatic void record_bounds(int p, int n, int r, output int first, output int last);
    int tags = 0;
    first = -1;
    last = program_stream_length[p][n];
    for (int i = 0; i < program_stream_length[p][n]; i++) begin
      if (program_stream[p][n][i][12]) begin
        if (tags == r) first = i;
        if (tags == r + 1) begin
          last = i;
          break;
        end
        tags++;
      end
    end
    if (first < 0) fatal("case_file", $sformatf("%s: stream %0d has no record %0d", program_name[p], n, r));
  endfunction

  // an older record of the late source's stream, queued on source n with its start tag and not counted
  function automatic void queue_older(int k, int p, int late, int n, int r);
    int first;
    int last;
    record_bounds(p, late, r, first, last);
    for (int i = first; i < last; i++)
      reader_queue[n][k].push_back(make_entry(program_stream[p][late][i], 0, 0));
  endfunction

  // the newest record, counted from its first sample
  function automatic void queue_newest(int k, int p, int n);
    int first;
    int last;
    record_bounds(p, n, record_count(p, n) - 1, first, last);
    for (int i = first; i < last; i++)
      reader_queue[n][k].push_back(make_entry(program_stream[p][n][i], 1, i - first));
  endfunction

  // the reader forgets what is left of an older record, except a sample that it offers right now
  function automatic void flush_queue(int k, int n);
    int limit = drive_from_queue[n] && int'(drive_slot[n]) == k ? 1 : 0;
    while (reader_queue[n][k].size() > limit) void'(reader_queue[n][k].pop_back());
  endfunction

  function automatic void expect_record(int k, int p);
    active_program[k] = program_enabled(p) ? p : -1;
    next_output[k] = 0;
    for (int n = 0; n < 2; n++) begin
      consumed[k][n] = 0;
      for (int i = 0; i < MAX_SAMPLES; i++) transfer_cycle[k][n][i] = -1;
    end
  endfunction

  task automatic apply_alone(int k, string check);
    logic [31:0] rdata;
    apb_result_e result;
    disabled_known[k] = 0;
    apb_transfer(1, ADDR_APPLY, 32'(1 << k), rdata, result);
    if (result != APB_OKAY) fail(check, $sformatf("APPLY of slot %0d ended %s", k, result_name(result)));
  endtask

  task automatic expect_waiting(int k, string check);
    logic [31:0] data;
    reg_read(ADDR_STATUS, data, check);
    if (!data[1 + k] || data[3 + k])
      fail(check, $sformatf("STATUS reads %h, slot %0d should be enabled and not running", data, k));
  endtask

  // Program p has the newest record on both streams, and on the late source's stream the older
  // records that it owes before it. Each older record starts in slot k and reaches the slot on the
  // early source only, which sends a copy of the late source's samples. With switch_off set, the APPLY after the last of them disables the slot and a
  // further one enables it again, and with send_disabled the late source sends its older records
  // while the slot is disabled. With flush, the reader drops the early source's rest of an older
  // record at each APPLY, as the input of the specification's example does. With early_first, the
  // late source stays silent after the last APPLY until the early source's newest first sample is
  // held, so that it arrives while the late source still owes.
  task automatic behind_records(int k, int p, int late, bit switch_off, bit send_disabled, bit flush,
                                bit early_first = 0);
    int early = 1 - late;
    int owed = record_count(p, late) - 1;
    int left;
    int waited;
    logic [31:0] control = program_regs[p][0];
    string check = $sformatf("%s in slot %0d, source %0d %0d records behind%s", program_name[p], k, late, owed,
                             switch_off ? (send_disabled ? ", sent while disabled" : ", disabled between") : "");
    if (record_count(p, early) != 1) fatal("case_file", $sformatf("%s: early stream holds older records", program_name[p]));
    source_idle[late] = 1;
    write_slot(k, p);
    for (int r = 0; r < owed; r++) begin
      apply_alone(k, check);
      expect_record(k, p);
      active_program[k] = -1;
      if (flush) flush_queue(k, early);
      left = reader_queue[early][k].size();
      queue_older(k, p, late, early, r);
      left = reader_queue[early][k].size() - left - 1;
      queue_older(k, p, late, late, r);
      waited = 0;
      while (reader_queue[early][k].size() > left) begin
        @(posedge clk_core);
        waited++;
        if (waited > 200) fatal(check, "the early source's first sample of an older record was never transferred");
      end
      repeat (40) @(posedge clk_core);
      expect_waiting(k, check);
    end

    if (switch_off) begin
      reg_write(slot_address(k, 0), control & ~32'h1, "slot_config");
      apply_alone(k, check);
      active_program[k] = -1;
      disabled_known[k] = 1;
      disabled_since[k] = cycle;
      if (send_disabled) begin
        source_idle[late] = 0;
        wait_queues_empty(k, 2000, check);
        source_idle[late] = 1;
      end
      repeat (40) @(posedge clk_core);
      reg_write(slot_address(k, 0), control, "slot_config");
    end

    apply_alone(k, check);
    expect_record(k, p);
    if (flush) flush_queue(k, early);
    left = reader_queue[early][k].size();
    queue_newest(k, p, early);
    left = reader_queue[early][k].size() - left - 1;
    queue_newest(k, p, late);
    if (early_first) begin
      waited = 0;
      while (reader_queue[early][k].size() > left) begin
        @(posedge clk_core);
        waited++;
        if (waited > 200) fatal(check, "the early source's newest first sample was never transferred");
      end
      repeat (20) @(posedge clk_core);
    end
    source_idle[late] = 0;
    wait_done();
    wait_queues_empty(k, 2000, check);
  endtask

  `include "wme_tb_reset.svh"

  // each run is its own process, which keeps the generated code of any one of them small
  string run_names [12] = '{"workload", "latency", "rates", "order", "apply", "saturation", "apb", "core_reset",
                            "preset", "reset_rules", "alone", "switch"};
  int selected = -1;

  function automatic void finish_run();
    if (stopping) return;
    $display("%s: %0d outputs and %0d transfers checked in %0d cycles", test_name, checked_outputs,
             transfers[0][0] + transfers[0][1] + transfers[1][0] + transfers[1][1], cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d checks failed", test_name, error_count);
    $finish;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_folder));
    if (case_folder.len() > 0 && case_folder[case_folder.len() - 1] != "/") case_folder = {case_folder, "/"};
    foreach (run_names[i])
      if (run_names[i] == test_name) selected = i;
    if (selected < 0) fatal("plusargs", $sformatf("no run named %s", test_name));
  end

  initial begin
    wait (selected == 0);
    run_workload();
    finish_run();
  end

  initial begin
    wait (selected == 1);
    run_latency();
    finish_run();
  end

  initial begin
    wait (selected == 2);
    run_rates();
    finish_run();
  end

  initial begin
    wait (selected == 3);
    run_order();
    finish_run();
  end

  initial begin
    wait (selected == 4);
    run_apply();
    finish_run();
  end

  initial begin
    wait (selected == 5);
    run_saturation();
    finish_run();
  end

  initial begin
    wait (selected == 6);
    run_apb();
    finish_run();
  end

  initial begin
    wait (selected == 7);
    run_core_reset();
    finish_run();
  end

  initial begin
    wait (selected == 8);
    run_preset();
    finish_run();
  end

  initial begin
    wait (selected == 9);
    run_reset_rules();
    finish_run();
  end

  initial begin
    wait (selected == 10);
    run_alone();
    finish_run();
  end

  initial begin
    wait (selected == 11);
    run_switch();
    finish_run();
  end

endmodule
