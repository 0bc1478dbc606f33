// Biquad of release 1.2 against the working tree's, from reset
module miter_biquad
  import wme_pkg::*;
#(
  parameter bit COMPARE_DATA = 1'b1
) (
  input  logic               clk,
  input  slot_cfg_t          cfg0,
  input  slot_cfg_t          cfg1,
  input  logic [1:0]         clear_request,
  input  logic               valid_request,
  input  logic               arith_slot,
  input  logic signed [17:0] arith_data,
  input  logic               arith_ovf
);

  // arithmetic results arrive 11 cycles after their step
  localparam int STEP_TO_INPUT = 11;

  logic               rst_n;
  logic               scan_en;
  logic [1:0]         slot_clear;
  logic               arith_valid;
  logic               old_valid;
  logic               old_slot;
  logic signed [17:0] old_data;
  logic               old_ovf;
  logic               new_valid;
  logic               new_slot;
  logic signed [17:0] new_data;
  logic               new_ovf;

  old_wme_biquad u_old (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cfg0        (cfg0),
    .cfg1        (cfg1),
    .slot_clear  (slot_clear),
    .arith_valid (arith_valid),
    .arith_slot  (arith_slot),
    .arith_data  (arith_data),
    .arith_ovf   (arith_ovf),
    .bq_valid    (old_valid),
    .bq_slot     (old_slot),
    .bq_data     (old_data),
    .bq_ovf      (old_ovf)
  );

  new_wme_biquad u_new (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cfg0        (cfg0),
    .cfg1        (cfg1),
    .slot_clear  (slot_clear),
    .arith_valid (arith_valid),
    .arith_slot  (arith_slot),
    .arith_data  (arith_data),
    .arith_ovf   (arith_ovf),
    .bq_valid    (new_valid),
    .bq_slot     (new_slot),
    .bq_data     (new_data),
    .bq_ovf      (new_ovf)
  );

  biquad_environment #(
    .STEP_TO_INPUT (STEP_TO_INPUT)
  ) u_environment (
    .clk           (clk),
    .cfg0          (cfg0),
    .cfg1          (cfg1),
    .clear_request (clear_request),
    .valid_request (valid_request),
    .arith_slot    (arith_slot),
    .arith_valid   (arith_valid),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .slot_clear    (slot_clear)
  );

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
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
