// Waveform math engine top level
module wme
  import wme_pkg::*;
#(
  parameter int TAPS = 5
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] src0_data,
  input  logic        src0_slot,
  input  logic        src0_start,
  input  logic        src0_valid,
  output logic [1:0]  src0_ready,
  input  logic [11:0] src1_data,
  input  logic        src1_slot,
  input  logic        src1_start,
  input  logic        src1_valid,
  output logic [1:0]  src1_ready,
  output logic [15:0] math_data,
  output logic        math_slot,
  output logic        math_overflow,
  output logic        math_valid,
  input  logic [12:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        test_mode,
  input  logic        scan_en,
  // Chains are inserted by the flow
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  assign scan_out = '0;

  // Resets
  logic core_rst_n;
  logic apb_rst_n;

  wme_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  wme_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // APB side and crossings
  slot_cfg_t   cfg0;
  slot_cfg_t   cfg1;
  logic [1:0]  slot_running;
  logic [1:0]  apply_req;
  slot_cfg_t   apply_cfg0;
  slot_cfg_t   apply_cfg1;
  logic [1:0]  apply_busy;
  logic [1:0]  apply_done;
  logic        tbl_req;
  logic        tbl_xfer_we;
  logic [9:0]  tbl_xfer_addr;
  logic [31:0] tbl_xfer_wdata;
  logic [31:0] tbl_xfer_mask;
  logic        tbl_busy;
  logic        tbl_done;
  logic        tbl_err;
  logic [31:0] tbl_xfer_rdata;

  wme_apb #(
    .TAPS (TAPS)
  ) u_apb (
    .pclk           (pclk),
    .preset_n       (apb_rst_n),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .core_enable    ({cfg1.enable, cfg0.enable}),
    .core_running   (slot_running),
    .apply_req      (apply_req),
    .apply_cfg0     (apply_cfg0),
    .apply_cfg1     (apply_cfg1),
    .apply_busy     (apply_busy),
    .apply_done     (apply_done),
    .tbl_req        (tbl_req),
    .tbl_xfer_we    (tbl_xfer_we),
    .tbl_xfer_addr  (tbl_xfer_addr),
    .tbl_xfer_wdata (tbl_xfer_wdata),
    .tbl_xfer_mask  (tbl_xfer_mask),
    .tbl_busy       (tbl_busy),
    .tbl_done       (tbl_done),
    .tbl_err        (tbl_err),
    .tbl_xfer_rdata (tbl_xfer_rdata)
  );

  // Core control: active settings, apply and table sequencers
  logic [1:0]  slot_stop;
  logic [1:0]  slot_clear;
  logic        tbl_en;
  logic        tbl_we;
  logic [9:0]  tbl_addr;
  logic [31:0] tbl_wdata;
  logic [31:0] tbl_mask;
  logic [31:0] tbl_rdata;

  wme_core_ctrl u_core_ctrl (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .apply_req      (apply_req),
    .apply_cfg0     (apply_cfg0),
    .apply_cfg1     (apply_cfg1),
    .apply_busy     (apply_busy),
    .apply_done     (apply_done),
    .tbl_req        (tbl_req),
    .tbl_xfer_we    (tbl_xfer_we),
    .tbl_xfer_addr  (tbl_xfer_addr),
    .tbl_xfer_wdata (tbl_xfer_wdata),
    .tbl_xfer_mask  (tbl_xfer_mask),
    .tbl_busy       (tbl_busy),
    .tbl_done       (tbl_done),
    .tbl_err        (tbl_err),
    .tbl_xfer_rdata (tbl_xfer_rdata),
    .cfg0           (cfg0),
    .cfg1           (cfg1),
    .slot_stop      (slot_stop),
    .slot_clear     (slot_clear),
    .tbl_en         (tbl_en),
    .tbl_we         (tbl_we),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tbl_mask       (tbl_mask),
    .tbl_rdata      (tbl_rdata)
  );

  // Slot turns, requests and steps
  logic                step_ready;
  logic                step_valid;
  logic                step_slot;
  logic [1:0]          step_consume;
  logic [7:0]          step_phase0;
  logic [7:0]          step_phase1;
  logic signed [11:0]  step_sample0;
  logic signed [11:0]  step_sample1;

  wme_slot_ctrl u_slot_ctrl (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cfg0         (cfg0),
    .cfg1         (cfg1),
    .slot_stop    (slot_stop),
    .slot_clear   (slot_clear),
    .src0_data    (src0_data),
    .src0_slot    (src0_slot),
    .src0_start   (src0_start),
    .src0_valid   (src0_valid),
    .src0_ready   (src0_ready),
    .src1_data    (src1_data),
    .src1_slot    (src1_slot),
    .src1_start   (src1_start),
    .src1_valid   (src1_valid),
    .src1_ready   (src1_ready),
    .slot_running (slot_running),
    .step_ready   (step_ready),
    .step_valid   (step_valid),
    .step_slot    (step_slot),
    .step_consume (step_consume),
    .step_phase0  (step_phase0),
    .step_phase1  (step_phase1),
    .step_sample0 (step_sample0),
    .step_sample1 (step_sample1)
  );

  // Source channels
  // Source 1 runs in step with source 0, so its tags and its copy of the table read are not used.
  logic               interp0_valid;
  logic               interp0_slot;
  logic signed [15:0] interp0_data;
  logic               interp0_ovf;
  // verilator lint_off UNUSEDSIGNAL
  logic               interp1_valid;
  logic               interp1_slot;
  logic [31:0]        source1_tbl_rdata;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [15:0] interp1_data;
  logic               interp1_ovf;

  wme_source #(
    .TAPS (TAPS)
  ) u_src0 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scfg0        (cfg0.src0),
    .scfg1        (cfg1.src0),
    .slot_clear   (slot_clear),
    .step_ready   (step_ready),
    .step_valid   (step_valid),
    .step_slot    (step_slot),
    .step_consume (step_consume[0]),
    .step_phase   (step_phase0),
    .step_sample  (step_sample0),
    .tbl_en       (tbl_en),
    .tbl_we       (tbl_we),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .tbl_mask     (tbl_mask),
    .tbl_rdata    (tbl_rdata),
    .interp_valid (interp0_valid),
    .interp_slot  (interp0_slot),
    .interp_data  (interp0_data),
    .interp_ovf   (interp0_ovf)
  );

  wme_source #(
    .TAPS (TAPS)
  ) u_src1 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scfg0        (cfg0.src1),
    .scfg1        (cfg1.src1),
    .slot_clear   (slot_clear),
    .step_ready   (step_ready),
    .step_valid   (step_valid),
    .step_slot    (step_slot),
    .step_consume (step_consume[1]),
    .step_phase   (step_phase1),
    .step_sample  (step_sample1),
    .tbl_en       (tbl_en),
    .tbl_we       (tbl_we),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .tbl_mask     (tbl_mask),
    .tbl_rdata    (source1_tbl_rdata),
    .interp_valid (interp1_valid),
    .interp_slot  (interp1_slot),
    .interp_data  (interp1_data),
    .interp_ovf   (interp1_ovf)
  );

  // Arithmetic
  logic               arith_valid;
  logic               arith_slot;
  logic signed [17:0] arith_data;
  logic               arith_ovf;

  wme_arith u_arith (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cfg0         (cfg0),
    .cfg1         (cfg1),
    .interp_valid (interp0_valid),
    .interp_slot  (interp0_slot),
    .interp_a     (interp0_data),
    .interp_b     (interp1_data),
    .ovf_a        (interp0_ovf),
    .ovf_b        (interp1_ovf),
    .arith_valid  (arith_valid),
    .arith_slot   (arith_slot),
    .arith_data   (arith_data),
    .arith_ovf    (arith_ovf)
  );

  // Biquad
  logic               bq_valid;
  logic               bq_slot;
  logic signed [17:0] bq_data;
  logic               bq_ovf;

  wme_biquad u_biquad (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .cfg0        (cfg0),
    .cfg1        (cfg1),
    .slot_clear  (slot_clear),
    .arith_valid (arith_valid),
    .arith_slot  (arith_slot),
    .arith_data  (arith_data),
    .arith_ovf   (arith_ovf),
    .bq_valid    (bq_valid),
    .bq_slot     (bq_slot),
    .bq_data     (bq_data),
    .bq_ovf      (bq_ovf)
  );

  // Output rounding and port registers
  wme_output u_output (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .bq_valid      (bq_valid),
    .bq_slot       (bq_slot),
    .bq_data       (bq_data),
    .bq_ovf        (bq_ovf),
    .math_data     (math_data),
    .math_slot     (math_slot),
    .math_overflow (math_overflow),
    .math_valid    (math_valid)
  );

endmodule
