// Output rounding to 16 bits and the math port registers
module wme_output (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               bq_valid,
  input  logic               bq_slot,
  input  logic signed [17:0] bq_data,
  input  logic               bq_ovf,
  output logic [15:0]        math_data,
  output logic               math_slot,
  output logic               math_overflow,
  output logic               math_valid
);

  // Round off two bits and saturate
  // With an 18-bit input the rounded value lies in -32768..32768, so only the top end can clip.
  logic signed [18:0] sum;
  logic signed [16:0] rounded;
  logic               clipped;
  logic [15:0]        saturated;

  assign sum       = bq_data + 19'sd2;
  assign rounded   = 17'(sum >>> 2);
  assign clipped   = !rounded[16] && rounded[15];
  assign saturated = clipped ? 16'h7fff : rounded[15:0];

  // keep holds the register's name, which the port gate's enable would otherwise take
  (* keep *)
  logic        valid_q;
  logic        slot_q;
  logic [15:0] data_q;
  logic        overflow_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      slot_q  <= 1'b0;
    end else begin
      valid_q <= bq_valid;
      slot_q  <= bq_slot;
    end
  end

  // Rounding stage clock
  logic round_clk;

  wme_clock_gate u_round_gate (
    .clk     (clk),
    .enable  (bq_valid),
    .scan_en (scan_en),
    .gclk    (round_clk)
  );

  always_ff @(posedge round_clk) begin
    data_q     <= saturated;
    overflow_q <= bq_ovf || clipped;
  end

  // Port registers, holding the last sample between outputs
  logic port_clk;

  wme_clock_gate u_port_gate (
    .clk     (clk),
    .enable  (valid_q),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      math_valid <= 1'b0;
    end else begin
      math_valid <= valid_q;
    end
  end

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      math_slot     <= 1'b0;
      math_data     <= '0;
      math_overflow <= 1'b0;
    end else begin
      math_slot     <= slot_q;
      math_data     <= data_q;
      math_overflow <= overflow_q;
    end
  end

endmodule
