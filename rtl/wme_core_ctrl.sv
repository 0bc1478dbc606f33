// clk_core end of the apply and table channels, with the active settings of both slots. An apply
// stops its slot, waits DRAIN_CYCLES until the slot's last sample has left the pipeline, copies the
// transfer registers (held by the APB side while the channel is busy) and pulses slot_clear. A table
// access runs only while both slots are disabled and no apply is in progress, and otherwise
// finishes at once with the error bit set.
module wme_core_ctrl
  import wme_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  apply_req,
  input  slot_cfg_t   apply_cfg0,
  input  slot_cfg_t   apply_cfg1,
  output logic [1:0]  apply_busy,
  output logic [1:0]  apply_done,
  input  logic        tbl_req,
  input  logic        tbl_xfer_we,
  input  logic [9:0]  tbl_xfer_addr,
  input  logic [31:0] tbl_xfer_wdata,
  input  logic [31:0] tbl_xfer_mask,
  output logic        tbl_busy,
  output logic        tbl_done,
  output logic        tbl_err,
  output logic [31:0] tbl_xfer_rdata,
  output slot_cfg_t   cfg0,
  output slot_cfg_t   cfg1,
  output logic [1:0]  slot_stop,
  output logic [1:0]  slot_clear,
  output logic        tbl_en,
  output logic        tbl_we,
  output logic [9:0]  tbl_addr,
  output logic [31:0] tbl_wdata,
  output logic [31:0] tbl_mask,
  input  logic [31:0] tbl_rdata
);

  slot_cfg_t transfer [2];
  slot_cfg_t active   [2];

  assign transfer[0] = apply_cfg0;
  assign transfer[1] = apply_cfg1;
  assign cfg0        = active[0];
  assign cfg1        = active[1];

  // apply sequencers
  for (genvar k = 0; k < 2; k++) begin : g_apply
    logic       start;
    logic       stop;
    logic       clear;
    logic       copy;
    logic [4:0] drain_count;
    logic       settings_clock;
    slot_cfg_t  settings;

    wme_handshake_core u_channel (
      .clk    (clk),
      .rst_n  (rst_n),
      .req    (apply_req[k]),
      .start  (start),
      .finish (clear),
      .busy   (apply_busy[k]),
      .done   (apply_done[k])
    );

    // copy is registered, so that the settings gate's enable comes straight from a flop. It is set
    // in the cycle in which the drain count reaches zero with the slot stopped and not clearing.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        copy <= 1'b0;
      end else begin
        copy <= !start && !copy && !clear && stop && drain_count == 5'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stop        <= 1'b0;
        clear       <= 1'b0;
        drain_count <= '0;
      end else if (start) begin
        stop        <= 1'b1;
        drain_count <= 5'(DRAIN_CYCLES - 1);
      end else if (copy) begin
        clear <= 1'b1;
      end else if (clear) begin
        stop  <= 1'b0;
        clear <= 1'b0;
      end else if (stop) begin
        drain_count <= drain_count - 5'd1;
      end
    end

    // active settings
    wme_clock_gate u_settings_gate (
      .clk     (clk),
      .enable  (copy),
      .scan_en (scan_en),
      .gclk    (settings_clock)
    );

    always_ff @(posedge settings_clock or negedge rst_n) begin
      if (!rst_n) begin
        settings <= SLOT_CFG_RESET;
      end else begin
        settings <= transfer[k];
      end
    end

    assign active[k]     = settings;
    assign slot_stop[k]  = stop;
    assign slot_clear[k] = clear;
  end

  // table channel
  logic       table_start;
  logic       table_finish;
  logic       table_allowed;
  logic       table_go;
  logic       table_capture;
  logic [2:0] table_count;
  logic       table_clock;
  logic       rdata_clock;

  wme_handshake_core u_table_channel (
    .clk    (clk),
    .rst_n  (rst_n),
    .req    (tbl_req),
    .start  (table_start),
    .finish (table_finish),
    .busy   (tbl_busy),
    .done   (tbl_done)
  );

  assign table_allowed = !cfg0.enable && !cfg1.enable && slot_stop == 2'b00;

  // The flops toward the macros have no reset. table_go is a stage between the reset state and
  // tbl_en, so a core reset near a clock edge resolves there and tbl_en, address and data are
  // loaded cleanly or not at all.
  always_ff @(posedge clk) begin
    table_go <= table_start && table_allowed;
    tbl_en   <= table_go;
  end

  wme_clock_gate u_table_gate (
    .clk     (clk),
    .enable  (table_go),
    .scan_en (scan_en),
    .gclk    (table_clock)
  );

  always_ff @(posedge table_clock) begin
    tbl_we    <= tbl_xfer_we;
    tbl_addr  <= tbl_xfer_addr;
    tbl_wdata <= tbl_xfer_wdata;
    tbl_mask  <= tbl_xfer_mask;
  end

  // Error and read data cross back to pclk while the channel is done. They have no reset, so a
  // core reset cannot change them under a pclk edge that samples them.
  always_ff @(posedge clk) begin
    if (table_start) begin
      tbl_err <= !table_allowed;
    end
  end

  // table sequence
  // A read captures source 0's data four cycles after its tbl_en cycle and finishes one cycle
  // later. A write finishes in its tbl_en cycle, and a refused access in the cycle after start.
  assign table_finish = table_count == 3'd1 || (tbl_en && tbl_we);

  // table_capture marks the cycle with table_count at 2, registered from the count at 3 so that
  // the read data gate's enable comes straight from a flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_capture <= 1'b0;
    end else begin
      table_capture <= !table_start && !table_finish && table_count == 3'd3;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_count <= '0;
    end else if (table_start) begin
      table_count <= table_allowed ? 3'd7 : 3'd1;
    end else if (table_finish) begin
      table_count <= '0;
    end else if (table_count != '0) begin
      table_count <= table_count - 3'd1;
    end
  end

  wme_clock_gate u_rdata_gate (
    .clk     (clk),
    .enable  (table_capture),
    .scan_en (scan_en),
    .gclk    (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    tbl_xfer_rdata <= tbl_rdata;
  end

endmodule
