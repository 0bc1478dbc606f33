// Source channel: deskew line, tap lines and interpolator of one source for both slots.
// A step loads the macro pin flops at the end of its cycle S, the macros answer in S+2,
// the delayed sample enters the slot's tap line in S+3 and the interpolated sample is
// valid in S+7. Table accesses use the coefficient macros' pin flops while no slot runs.
module wme_source
  import wme_pkg::*;
#(
  parameter int TAPS = 5
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  src_cfg_t           scfg0,
  input  src_cfg_t           scfg1,
  input  logic [1:0]         slot_clear,
  input  logic               step_ready,
  input  logic               step_valid,
  input  logic               step_slot,
  input  logic               step_consume,
  input  logic [7:0]         step_phase,
  input  logic signed [11:0] step_sample,
  input  logic               tbl_en,
  input  logic               tbl_we,
  input  logic [9:0]         tbl_addr,
  input  logic [31:0]        tbl_wdata,
  input  logic [31:0]        tbl_mask,
  output logic [31:0]        tbl_rdata,
  output logic               interp_valid,
  output logic               interp_slot,
  output logic signed [15:0] interp_data,
  output logic               interp_ovf
);

  logic [6:0]               write_pointer [2];
  logic [6:0]               fill_count [2];
  logic [6:0]               deskew;
  logic [6:0]               pointer;
  logic                     step_write;
  logic                     bypass;
  logic                     before_fill;
  logic [1:0]               pointer_load;
  logic [1:0]               pointer_clk;
  logic                     stage1_clk;
  logic                     stage2_clk;
  logic                     stage3_clk;

  logic [7:0]               coef_addr;
  logic                     coef_read;
  logic                     coef_enable_a;
  logic                     coef_enable_b;
  logic                     coef_write_a;
  logic                     coef_write_b;
  logic [31:0]              coef_wdata;
  logic [63:0]              coef_mask;
  logic                     table_clk;
  logic                     address_load;
  logic                     address_clk;
  logic                     capture_load;
  logic                     capture_clk;
  logic [63:0]              coef_dout_a;
  logic [63:0]              coef_dout_b;
  logic [63:0]              coef_captured_a;
  logic [63:0]              coef_captured_b;

  logic                     delay_wr_en;
  logic [7:0]               delay_wr_addr;
  logic signed [11:0]       delay_wr_data;
  logic                     delay_rd_en;
  logic [7:0]               delay_rd_addr;
  logic [15:0]              delay_dout;
  logic signed [11:0]       delay_captured;

  // The valid flops keep their own names only with keep, since they drive gate enables and
  // synthesis would otherwise name them after the gate wrapper's enable port.
  (* keep *) logic          valid_s1;
  (* keep *) logic          valid_s2;
  logic                     valid_s3;
  logic                     slot_s1;
  logic                     slot_s2;
  logic                     slot_s3;
  logic                     consume_s1;
  logic                     consume_s2;
  logic                     consume_s3;
  logic                     bypass_s1;
  logic                     bypass_s2;
  logic                     bypass_s3;
  logic                     zero_s1;
  logic                     zero_s2;
  logic                     zero_s3;
  logic signed [11:0]       bypass_sample_s2;
  logic signed [11:0]       bypass_sample_s3;

  logic signed [11:0]       delayed;
  logic [TAPS-1:0][11:0]    tap_line [2];
  logic [TAPS-1:0][11:0]    tap_next [2];
  logic [1:0]               tap_load;
  logic [1:0]               tap_clk;
  logic [TAPS-1:0][11:0]    step_taps;
  logic [7:0][15:0]         coef_words;

  logic                     table_read_s1;
  logic                     table_read_s2;
  logic                     table_read_s3;
  logic [1:0]               table_word_s1;
  logic [1:0]               table_word_s2;
  logic [1:0]               table_word_s3;
  logic [63:0]              table_row;
  logic                     rdata_clk;

  // step decode (S)
  assign deskew      = step_slot ? scfg1.deskew : scfg0.deskew;
  assign pointer     = write_pointer[step_slot];
  assign step_write  = step_valid & step_consume;
  assign bypass      = deskew == 7'd0;
  assign before_fill = fill_count[step_slot] < deskew;

  // write pointer and fill count per slot
  // step_ready covers every step of the slot, and the step write below still picks the loads.
  for (genvar k = 0; k < 2; k++) begin : g_pointer
    assign pointer_load[k] = slot_clear[k] | (step_ready & (step_slot == 1'(k)));

    wme_clock_gate u_pointer_gate (
      .clk     (clk),
      .enable  (pointer_load[k]),
      .scan_en (scan_en),
      .gclk    (pointer_clk[k])
    );

    always_ff @(posedge pointer_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer[k] <= '0;
        fill_count[k]    <= '0;
      end else if (slot_clear[k]) begin
        write_pointer[k] <= '0;
        fill_count[k]    <= '0;
      end else if (step_write && step_slot == 1'(k)) begin
        write_pointer[k] <= write_pointer[k] + 7'd1;
        if (fill_count[k] != 7'd127) begin
          fill_count[k] <= fill_count[k] + 7'd1;
        end
      end
    end
  end

  // stage gates
  // The first stage opens on step_ready, which is set in every cycle with a step.
  wme_clock_gate u_stage1_gate (
    .clk     (clk),
    .enable  (step_ready),
    .scan_en (scan_en),
    .gclk    (stage1_clk)
  );

  wme_clock_gate u_stage2_gate (
    .clk     (clk),
    .enable  (valid_s1),
    .scan_en (scan_en),
    .gclk    (stage2_clk)
  );

  wme_clock_gate u_stage3_gate (
    .clk     (clk),
    .enable  (valid_s2),
    .scan_en (scan_en),
    .gclk    (stage3_clk)
  );

  // deskew macro pins
  // D = 0 reads the address written at the same edge. The macro does not forward
  // writes, so that read is skipped and the sample takes the bypass registers.
  // The enables stay ungated so that they fall in the cycle after the last step.
  always_ff @(posedge clk) begin
    delay_wr_en <= step_write;
    delay_rd_en <= step_write & ~bypass;
  end

  always_ff @(posedge stage1_clk) begin
    delay_wr_addr <= {step_slot, pointer};
    delay_wr_data <= step_sample;
    delay_rd_addr <= {step_slot, pointer - deskew};
  end

  wme_delay_ram u_delay (
    .clk     (clk),
    .wr_en   (delay_wr_en),
    .wr_addr (delay_wr_addr),
    .wr_data ({4'd0, delay_wr_data}),
    .rd_en   (delay_rd_en),
    .rd_addr (delay_rd_addr),
    .rd_data (delay_dout)
  );

  // coefficient macro pins
  // Table accesses run with no slot stepping, so the address also opens on tbl_en. The read,
  // enable and write flops stay ungated to fall in the cycle after a step or an access.
  assign address_load = step_ready | tbl_en;

  wme_clock_gate u_address_gate (
    .clk     (clk),
    .enable  (address_load),
    .scan_en (scan_en),
    .gclk    (address_clk)
  );

  always_ff @(posedge address_clk) begin
    coef_addr <= tbl_en ? tbl_addr[9:2] : step_phase;
  end

  always_ff @(posedge clk) begin
    coef_read     <= step_valid | (tbl_en & ~tbl_we);
    coef_enable_a <= step_valid | (tbl_en & ~(tbl_we & tbl_addr[1]));
    coef_enable_b <= step_valid | (tbl_en & ~(tbl_we & ~tbl_addr[1]));
    coef_write_a  <= tbl_en & tbl_we & ~tbl_addr[1];
    coef_write_b  <= tbl_en & tbl_we & tbl_addr[1];
  end

  wme_clock_gate u_table_gate (
    .clk     (clk),
    .enable  (tbl_en & tbl_we),
    .scan_en (scan_en),
    .gclk    (table_clk)
  );

  // write data in both halves, mask on the addressed half
  always_ff @(posedge table_clk) begin
    coef_wdata <= tbl_wdata;
    coef_mask  <= tbl_addr[0] ? {tbl_mask, 32'd0} : {32'd0, tbl_mask};
  end

  wme_coef_ram u_coef_a (
    .clk  (clk),
    .men  (coef_enable_a),
    .wen  (coef_write_a),
    .ren  (coef_read),
    .addr (coef_addr),
    .din  ({coef_wdata, coef_wdata}),
    .bm   (coef_mask),
    .dout (coef_dout_a)
  );

  wme_coef_ram u_coef_b (
    .clk  (clk),
    .men  (coef_enable_b),
    .wen  (coef_write_b),
    .ren  (coef_read),
    .addr (coef_addr),
    .din  ({coef_wdata, coef_wdata}),
    .bm   (coef_mask),
    .dout (coef_dout_b)
  );

  // step tags (S+1 .. S+3)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s1 <= 1'b0;
      valid_s2 <= 1'b0;
      valid_s3 <= 1'b0;
    end else begin
      valid_s1 <= step_valid;
      valid_s2 <= valid_s1;
      valid_s3 <= valid_s2;
    end
  end

  always_ff @(posedge clk) begin
    slot_s1 <= step_slot;
    slot_s2 <= slot_s1;
    slot_s3 <= slot_s2;
  end

  // step flags and bypass registers, the latter at the depth of the macro read
  always_ff @(posedge stage1_clk) begin
    consume_s1 <= step_consume;
    bypass_s1  <= bypass;
    zero_s1    <= before_fill;
  end

  always_ff @(posedge stage2_clk) begin
    consume_s2       <= consume_s1;
    bypass_s2        <= bypass_s1;
    zero_s2          <= zero_s1;
    bypass_sample_s2 <= delay_wr_data;
  end

  always_ff @(posedge stage3_clk) begin
    consume_s3       <= consume_s2;
    bypass_s3        <= bypass_s2;
    zero_s3          <= zero_s2;
    bypass_sample_s3 <= bypass_sample_s2;
  end

  // macro outputs (S+2)
  // The slow-corner clock-to-output leaves no time for logic, so every output bit
  // goes straight into a flop placed next to its pin.
  // The coefficient words also open for a table read, which returns them through table_row.
  assign capture_load = valid_s2 | table_read_s2;

  wme_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (capture_load),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    coef_captured_a <= coef_dout_a;
    coef_captured_b <= coef_dout_b;
  end

  always_ff @(posedge stage3_clk) begin
    delay_captured <= delay_dout[11:0];
  end

  // delayed sample and tap lines (S+3)
  always_comb begin
    if (bypass_s3) begin
      delayed = bypass_sample_s3;
    end else if (zero_s3) begin
      delayed = '0;
    end else begin
      delayed = delay_captured;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_tap_line
    logic [TAPS-1:0][11:0] line;

    assign tap_load[k] = slot_clear[k] | (valid_s3 & consume_s3 & (slot_s3 == 1'(k)));

    wme_clock_gate u_tap_gate (
      .clk     (clk),
      .enable  (tap_load[k]),
      .scan_en (scan_en),
      .gclk    (tap_clk[k])
    );

    always_comb begin
      tap_next[k] = {line[TAPS-2:0], delayed};
      if (slot_clear[k]) begin
        tap_next[k] = '0;
      end
    end

    always_ff @(posedge tap_clk[k]) begin
      line <= tap_next[k];
    end

    assign tap_line[k] = line;
  end

  always_comb begin
    if (consume_s3) begin
      step_taps = {tap_line[slot_s3][TAPS-2:0], delayed};
    end else begin
      step_taps = tap_line[slot_s3];
    end
  end

  // multiply, sum, round and saturate (S+3 .. S+6)
  assign coef_words = {coef_captured_b, coef_captured_a};

  wme_interp #(
    .TAPS (TAPS)
  ) u_interp (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (valid_s3),
    .in_slot   (slot_s3),
    .coef      (coef_words[TAPS-1:0]),
    .taps      (step_taps),
    .out_valid (interp_valid),
    .out_slot  (interp_slot),
    .out_data  (interp_data),
    .out_ovf   (interp_ovf)
  );

  // table read word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_read_s1 <= 1'b0;
      table_read_s2 <= 1'b0;
      table_read_s3 <= 1'b0;
    end else begin
      table_read_s1 <= tbl_en & ~tbl_we;
      table_read_s2 <= table_read_s1;
      table_read_s3 <= table_read_s2;
    end
  end

  always_ff @(posedge clk) begin
    table_word_s1 <= tbl_addr[1:0];
    table_word_s2 <= table_word_s1;
    table_word_s3 <= table_word_s2;
  end

  assign table_row = table_word_s3[1] ? coef_captured_b : coef_captured_a;

  wme_clock_gate u_rdata_gate (
    .clk     (clk),
    .enable  (table_read_s3),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    tbl_rdata <= table_word_s3[0] ? table_row[63:32] : table_row[31:0];
  end

endmodule
