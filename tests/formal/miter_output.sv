// Output stage of release 1.2 against the working tree's, from reset
module miter_output (
  input  logic               clk,
  input  logic               valid_request,
  input  logic               bq_slot,
  input  logic signed [17:0] bq_data,
  input  logic               bq_ovf
);

  logic        rst_n;
  logic        scan_en;
  logic        bq_valid;
  logic [15:0] old_data;
  logic        old_slot;
  logic        old_overflow;
  logic        old_valid;
  logic [15:0] new_data;
  logic        new_slot;
  logic        new_overflow;
  logic        new_valid;

  old_wme_output u_old (
    .clk           (clk),
    .rst_n         (rst_n),
    .bq_valid      (bq_valid),
    .bq_slot       (bq_slot),
    .bq_data       (bq_data),
    .bq_ovf        (bq_ovf),
    .math_data     (old_data),
    .math_slot     (old_slot),
    .math_overflow (old_overflow),
    .math_valid    (old_valid)
  );

  new_wme_output u_new (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .bq_valid      (bq_valid),
    .bq_slot       (bq_slot),
    .bq_data       (bq_data),
    .bq_ovf        (bq_ovf),
    .math_data     (new_data),
    .math_slot     (new_slot),
    .math_overflow (new_overflow),
    .math_valid    (new_valid)
  );

  logic first = 1'b1;

  // reset in the first cycle, functional mode
  assign rst_n   = !first;
  assign scan_en = 1'b0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // no sample in the reset cycle
  assign bq_valid = valid_request && !first;

  // The math port holds the last sample between outputs, so every port is compared in every cycle
  always_comb begin
    assert (new_valid == old_valid);
    assert (new_slot == old_slot);
    assert (new_data == old_data);
    assert (new_overflow == old_overflow);
  end

endmodule
