// Interpolator arithmetic: sum of TAPS products of coefficient and tap, rounded and saturated.
// The taps are radix-4 Booth recoded as they are registered (S+3), so each product gives six
// partial product rows and one row of negation bits. All rows go through one carry-save tree,
// cut by a register after STAGED_ROWS rows are left (S+4). S+5 finishes the tree, S+6 adds.
module wme_interp #(
  parameter int TAPS = 5
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   in_valid,
  input  logic                   in_slot,
  input  logic [TAPS-1:0][15:0]  coef,
  input  logic [TAPS-1:0][11:0]  taps,
  output logic                   out_valid,
  output logic                   out_slot,
  output logic signed [15:0]     out_data,
  output logic                   out_ovf
);

  localparam int WIDTH       = 30;
  localparam int DIGITS      = 6;
  localparam int ROWS        = TAPS * (DIGITS + 1);
  localparam int STAGED_ROWS = 10;

  function automatic int next_count(int rows);
    return (rows / 3) * 2 + rows % 3;
  endfunction

  function automatic int row_count(int level);
    int rows = ROWS;
    for (int l = 0; l < level; l++) begin
      rows = next_count(rows);
    end
    return rows;
  endfunction

  function automatic int levels_to(int target);
    int level = 0;
    while (row_count(level) > target) begin
      level++;
    end
    return level;
  endfunction

  localparam int SPLIT  = levels_to(STAGED_ROWS);
  localparam int LEVELS = levels_to(2);

  // The valid flops keep their own names only with keep, since they drive gate enables and
  // synthesis would otherwise name them after the gate wrapper's enable port.
  (* keep *) logic         valid_s4;
  (* keep *) logic         valid_s5;
  (* keep *) logic         valid_s6;
  logic                    slot_s4;
  logic                    slot_s5;
  logic                    slot_s6;
  logic [WIDTH-1:0]        product_rows [ROWS];
  logic [WIDTH-1:0]        final_rows [2];
  logic [15:0]             low_sum;
  logic [4:0]              low_bits;
  logic                    low_carry;
  logic [14:0]             high_sum;
  logic [14:0]             high_carry;
  logic [14:0]             high_bits;
  logic signed [19:0]      scaled;
  logic                    overflow;
  logic                    operand_clk;
  logic                    staged_clk;
  logic                    column_clk;
  logic                    result_clk;

  // tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s4  <= 1'b0;
      valid_s5  <= 1'b0;
      valid_s6  <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_s4  <= in_valid;
      valid_s5  <= valid_s4;
      valid_s6  <= valid_s5;
      out_valid <= valid_s6;
    end
  end

  always_ff @(posedge clk) begin
    slot_s4  <= in_slot;
    slot_s5  <= slot_s4;
    slot_s6  <= slot_s5;
    out_slot <= slot_s6;
  end

  // stage gates, each on the valid of the stage that feeds it
  wme_clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  wme_clock_gate u_staged_gate (
    .clk     (clk),
    .enable  (valid_s4),
    .scan_en (scan_en),
    .gclk    (staged_clk)
  );

  wme_clock_gate u_column_gate (
    .clk     (clk),
    .enable  (valid_s5),
    .scan_en (scan_en),
    .gclk    (column_clk)
  );

  wme_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (valid_s6),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  // operands (S+3)
  // Each coefficient bit feeds twelve Booth selects, so the words are registered again
  // here, next to the multipliers, one buffer level from their loads.
  for (genvar j = 0; j < TAPS; j++) begin : g_tap
    logic [15:0]       coef_word;
    logic [12:0]       bits;
    logic [DIGITS-1:0] one;
    logic [DIGITS-1:0] two;
    logic [DIGITS-1:0] negative;
    logic [WIDTH-1:0]  single;
    logic [WIDTH-1:0]  double;
    logic [WIDTH-1:0]  negate_row;

    assign bits = {taps[j], 1'b0};

    always_ff @(posedge operand_clk) begin
      coef_word <= coef[j];
      for (int i = 0; i < DIGITS; i++) begin
        one[i]      <= bits[2*i+1] ^ bits[2*i];
        two[i]      <= (bits[2*i+2] & ~bits[2*i+1] & ~bits[2*i]) | (~bits[2*i+2] & bits[2*i+1] & bits[2*i]);
        negative[i] <= bits[2*i+2];
      end
    end

    // Booth partial products (S+4)
    // A negative digit inverts its row and adds one at the row's lowest column. Those ones
    // form an extra row per tap, and the rounding constant 2^9 sits in tap 0's extra row.
    assign single = WIDTH'(signed'(coef_word));
    assign double = single << 1;

    for (genvar i = 0; i < DIGITS; i++) begin : g_digit
      logic [WIDTH-1:0] selected;

      always_comb begin
        if (one[i]) begin
          selected = single;
        end else if (two[i]) begin
          selected = double;
        end else begin
          selected = '0;
        end
        if (negative[i]) begin
          selected = ~selected;
        end
      end

      assign product_rows[j * (DIGITS + 1) + i] = selected << (2 * i);
      assign negate_row[2 * i]                  = negative[i];
      assign negate_row[2 * i + 1]              = (j == 0) && (i == 4);
    end

    assign negate_row[WIDTH-1:2*DIGITS] = '0;
    assign product_rows[j * (DIGITS + 1) + DIGITS] = negate_row;
  end

  // carry-save tree, registered after SPLIT levels
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = row_count(l);

    logic [WIDTH-1:0] rows [COUNT];
    logic [WIDTH-1:0] source [COUNT];

    if (l == 0) begin : g_inputs
      for (genvar r = 0; r < COUNT; r++) begin : g_row
        assign rows[r] = product_rows[r];
      end
    end else begin : g_compress
      localparam int PREVIOUS = row_count(l - 1);

      for (genvar g = 0; g < PREVIOUS / 3; g++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a               = g_level[l-1].source[3*g];
        assign b               = g_level[l-1].source[3*g+1];
        assign c               = g_level[l-1].source[3*g+2];
        assign rows[2*g]       = a ^ b ^ c;
        assign rows[2*g+1]     = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 0; r < PREVIOUS % 3; r++) begin : g_pass
        assign rows[2*(PREVIOUS/3) + r] = g_level[l-1].source[3*(PREVIOUS/3) + r];
      end
    end

    if (l == SPLIT) begin : g_stage
      logic [WIDTH-1:0] staged [COUNT];

      always_ff @(posedge staged_clk) begin
        for (int r = 0; r < COUNT; r++) begin
          staged[r] <= rows[r];
        end
      end

      for (genvar r = 0; r < COUNT; r++) begin : g_row
        assign source[r] = staged[r];
      end
    end else begin : g_direct
      for (genvar r = 0; r < COUNT; r++) begin : g_row
        assign source[r] = rows[r];
      end
    end
  end

  // low columns (S+5)
  // The carry chain is split over two cycles at column 15. The rounding shift drops
  // columns 0 to 9, so only columns 10 to 14 and the carry out are kept.
  assign final_rows[0] = g_level[LEVELS].source[0];
  assign final_rows[1] = g_level[LEVELS].source[1];
  assign low_sum       = {1'b0, final_rows[0][14:0]} + {1'b0, final_rows[1][14:0]};

  always_ff @(posedge column_clk) begin
    low_bits   <= low_sum[14:10];
    low_carry  <= low_sum[15];
    high_sum   <= final_rows[0][WIDTH-1:15];
    high_carry <= final_rows[1][WIDTH-1:15];
  end

  // high columns, scale and saturate (S+6)
  assign high_bits = high_sum + high_carry + 15'(low_carry);
  assign scaled    = {high_bits, low_bits};
  assign overflow  = scaled[19:15] != {5{scaled[19]}};

  always_ff @(posedge result_clk) begin
    if (overflow) begin
      out_data <= {scaled[19], {15{~scaled[19]}}};
    end else begin
      out_data <= scaled[15:0];
    end
    out_ovf <= overflow;
  end

endmodule
