// APB3 slave on pclk with the registers, both slots' staging settings and the pclk end of the
// three channels to clk_core (apply slot 0, apply slot 1, table). An APPLY write or a table access
// waits until its channel is idle, loads the channel's transfer registers, raises the request and
// holds PREADY low until the core is done. Transfer registers load only while the core is idle and
// presetn leaves them alone, so the core never copies a mixture of old and new settings.
module wme_apb
  import wme_pkg::*;
#(
  parameter int TAPS = 5
) (
  input  logic        pclk,
  input  logic        preset_n,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic [12:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic [1:0]  core_enable,
  input  logic [1:0]  core_running,
  output logic [1:0]  apply_req,
  output slot_cfg_t   apply_cfg0,
  output slot_cfg_t   apply_cfg1,
  input  logic [1:0]  apply_busy,
  input  logic [1:0]  apply_done,
  output logic        tbl_req,
  output logic        tbl_xfer_we,
  output logic [9:0]  tbl_xfer_addr,
  output logic [31:0] tbl_xfer_wdata,
  output logic [31:0] tbl_xfer_mask,
  input  logic        tbl_busy,
  input  logic        tbl_done,
  input  logic        tbl_err,
  input  logic [31:0] tbl_xfer_rdata
);

  localparam logic [9:0] ID_WORD     = 10'h000;
  localparam logic [9:0] STATUS_WORD = 10'h001;
  localparam logic [9:0] MASK_WORD   = 10'h002;
  localparam logic [9:0] APPLY_WORD  = 10'h003;
  localparam logic [31:0] ID_VALUE   = {16'h574D, 8'h02, 8'(TAPS)};

  // core-up flag
  // The first three flops are cleared by the core's synchronised reset and not by the pin, so a
  // short pulse on rst_core_n resets both sides or neither. We use their output only through the
  // two flops of u_core_up_sync, so the clear never reaches the response logic directly.
  logic core_up_raw;
  logic core_up;

  wme_reset_sync #(
    .STAGES (3)
  ) u_core_up_raw (
    .clk       (pclk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_up_raw)
  );

  wme_sync u_core_up_sync (
    .clk   (pclk),
    .rst_n (preset_n),
    .d     (core_up_raw),
    .q     (core_up)
  );

  // holdoff after presetn
  // The core may still be serving a request that presetn cut, so every channel counts as busy
  // until the synchronised busy and done bits show the core's own state again.
  logic [2:0] holdoff;
  logic       settled;
  logic       core_down;

  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      holdoff <= '0;
    end else begin
      holdoff <= {holdoff[1:0], 1'b1};
    end
  end

  assign settled   = holdoff[2];
  assign core_down = settled && !core_up;

  // channels (apply slot 0, apply slot 1, table)
  logic [2:0] request;
  logic [2:0] want;
  logic [2:0] busy_raw;
  logic [2:0] done_raw;
  logic [2:0] busy_sync;
  logic [2:0] done_sync;
  logic [2:0] idle;
  logic [2:0] launch;
  logic [2:0] finished;
  logic [2:0] dropped;
  logic [2:0] refused;

  assign busy_raw = {tbl_busy, apply_busy};
  assign done_raw = {tbl_done, apply_done};

  for (genvar c = 0; c < 3; c++) begin : g_channel_sync
    wme_sync #(
      .RESET_VALUE (1'b1)
    ) u_busy_sync (
      .clk   (pclk),
      .rst_n (preset_n),
      .d     (busy_raw[c]),
      .q     (busy_sync[c])
    );

    wme_sync #(
      .RESET_VALUE (1'b1)
    ) u_done_sync (
      .clk   (pclk),
      .rst_n (preset_n),
      .d     (done_raw[c]),
      .q     (done_sync[c])
    );
  end

  assign idle     = ~request & ~busy_sync & ~done_sync & {3{settled}};
  assign launch   = want & idle & {3{core_up}};
  assign finished = request & done_sync;
  assign dropped  = request & ~done_sync & {3{!core_up}};
  assign refused  = want & {3{core_down}};

  assign apply_req = request[1:0];
  assign tbl_req   = request[2];

  // access decode
  // An access is taken in the first cycle of psel outside an access, which is its setup phase,
  // or its first access-phase cycle if the setup phase fell into the last cycles of presetn.
  logic        pending;
  logic        access_error;
  logic        setup;
  logic        write_strobe;
  logic        table_access;
  logic [9:0]  word;
  logic        stage_access;
  logic        stage_slot;
  logic [3:0]  stage_index;
  logic        stage_valid;
  logic        apply_access;
  logic        long_access;
  logic        mapped;
  logic [31:0] read_data;
  logic [31:0] stage_read [2];
  logic [31:0] table_mask;
  logic [1:0]  slot_enabled;
  logic [1:0]  slot_running;

  assign setup        = apb_psel && !pending && !apb_pready;
  assign write_strobe = apb_psel && apb_penable && apb_pwrite && apb_pready;
  assign table_access = apb_paddr[12];
  assign word         = apb_paddr[11:2];
  assign stage_access = !table_access && word[9:5] == 5'b00010;
  assign stage_slot   = word[4];
  assign stage_index  = word[3:0];
  assign stage_valid  = stage_access && stage_index < 4'd10;
  assign apply_access = !table_access && word == APPLY_WORD;
  assign long_access  = table_access || (apply_access && apb_pwrite && apb_pwdata[1:0] != 2'b00);

  always_comb begin
    mapped    = 1'b1;
    read_data = '0;
    if (stage_valid) begin
      read_data = stage_read[stage_slot];
    end else if (table_access || apply_access) begin
      read_data = '0;
    end else if (word == ID_WORD) begin
      read_data = ID_VALUE;
    end else if (word == STATUS_WORD) begin
      read_data = {27'd0, slot_running, slot_enabled, core_up};
    end else if (word == MASK_WORD) begin
      read_data = table_mask;
    end else begin
      mapped = 1'b0;
    end
  end

  // response
  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      pending     <= 1'b0;
    end else if (apb_pready) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (setup) begin
      if (!long_access) begin
        apb_pready  <= 1'b1;
        apb_pslverr <= !mapped;
      end else if (core_down) begin
        apb_pready  <= 1'b1;
        apb_pslverr <= 1'b1;
      end else begin
        pending <= 1'b1;
      end
    end else if (pending && want == '0 && request == '0) begin
      apb_pready  <= 1'b1;
      apb_pslverr <= access_error;
      pending     <= 1'b0;
    end
  end

  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      access_error <= 1'b0;
    end else if (setup) begin
      access_error <= 1'b0;
    end else if ((dropped | refused) != '0) begin
      access_error <= 1'b1;
    end else if (finished[2]) begin
      access_error <= tbl_err;
    end
  end

  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      apb_prdata <= '0;
    end else if (setup && !apb_pwrite) begin
      apb_prdata <= read_data;
    end else if (finished[2] && !tbl_xfer_we) begin
      apb_prdata <= tbl_xfer_rdata;
    end
  end

  // channel requests
  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      want    <= '0;
      request <= '0;
    end else begin
      if (setup && long_access && !core_down) begin
        want <= table_access ? 3'b100 : {1'b0, apb_pwdata[1:0]};
      end else begin
        want <= want & ~launch & ~refused;
      end
      request <= (request & ~finished & ~dropped) | launch;
    end
  end

  // table mask
  logic mask_clock;

  wme_clock_gate u_mask_gate (
    .clk     (pclk),
    .enable  (write_strobe && !table_access && word == MASK_WORD),
    .scan_en (scan_en),
    .gclk    (mask_clock)
  );

  always_ff @(posedge mask_clock or negedge preset_n) begin
    if (!preset_n) begin
      table_mask <= '1;
    end else begin
      table_mask <= apb_pwdata;
    end
  end

  // staging registers and apply transfer registers
  slot_cfg_t stage    [2];
  slot_cfg_t transfer [2];
  slot_cfg_t defaults;

  assign defaults = SLOT_CFG_RESET;

  for (genvar k = 0; k < 2; k++) begin : g_slot
    logic [9:0]         write_clock;
    logic [3:0]         control;
    src_cfg_t           source0;
    src_cfg_t           source1;
    logic signed [15:0] gain;
    logic signed [17:0] offset;
    logic signed [17:0] coef [5];
    logic               transfer_clock;
    slot_cfg_t          transfer_value;

    for (genvar i = 0; i < 10; i++) begin : g_gate
      wme_clock_gate u_gate (
        .clk     (pclk),
        .enable  (write_strobe && stage_access && stage_slot == 1'(k) && stage_index == 4'(i)),
        .scan_en (scan_en),
        .gclk    (write_clock[i])
      );
    end

    always_ff @(posedge write_clock[0] or negedge preset_n) begin
      if (!preset_n) begin
        control <= {defaults.filter, defaults.op, defaults.enable};
      end else begin
        control <= apb_pwdata[3:0];
      end
    end

    always_ff @(posedge write_clock[1] or negedge preset_n) begin
      if (!preset_n) begin
        source0 <= defaults.src0;
      end else begin
        source0 <= {apb_pwdata[1:0], apb_pwdata[14:8], apb_pwdata[23:16]};
      end
    end

    always_ff @(posedge write_clock[2] or negedge preset_n) begin
      if (!preset_n) begin
        source1 <= defaults.src1;
      end else begin
        source1 <= {apb_pwdata[1:0], apb_pwdata[14:8], apb_pwdata[23:16]};
      end
    end

    always_ff @(posedge write_clock[3] or negedge preset_n) begin
      if (!preset_n) begin
        gain <= defaults.gain;
      end else begin
        gain <= apb_pwdata[15:0];
      end
    end

    always_ff @(posedge write_clock[4] or negedge preset_n) begin
      if (!preset_n) begin
        offset <= defaults.offset;
      end else begin
        offset <= apb_pwdata[17:0];
      end
    end

    // b0, b1, b2, a1, a2, which are also the last five fields of slot_cfg_t
    for (genvar i = 0; i < 5; i++) begin : g_coef
      logic signed [17:0] value;

      always_ff @(posedge write_clock[5+i] or negedge preset_n) begin
        if (!preset_n) begin
          value <= defaults[18*(4-i) +: 18];
        end else begin
          value <= apb_pwdata[17:0];
        end
      end

      assign coef[i] = value;
    end

    // enable, op, filter, src0, src1, gain, offset, b0, b1, b2, a1, a2
    assign stage[k] = {
      control[0],
      control[2:1],
      control[3],
      source0,
      source1,
      gain,
      offset,
      coef[0],
      coef[1],
      coef[2],
      coef[3],
      coef[4]
    };

    always_comb begin
      stage_read[k] = '0;
      case (stage_index)
        4'd0: stage_read[k][3:0] = control;
        4'd1: stage_read[k][23:0] = {source0.phase, 1'b0, source0.deskew, 6'd0, source0.rate};
        4'd2: stage_read[k][23:0] = {source1.phase, 1'b0, source1.deskew, 6'd0, source1.rate};
        4'd3: stage_read[k][15:0] = gain;
        4'd4: stage_read[k][17:0] = offset;
        4'd5: stage_read[k][17:0] = coef[0];
        4'd6: stage_read[k][17:0] = coef[1];
        4'd7: stage_read[k][17:0] = coef[2];
        4'd8: stage_read[k][17:0] = coef[3];
        4'd9: stage_read[k][17:0] = coef[4];
        default: stage_read[k] = '0;
      endcase
    end

    // transfer register, loaded only when the request rises
    wme_clock_gate u_transfer_gate (
      .clk     (pclk),
      .enable  (launch[k]),
      .scan_en (scan_en),
      .gclk    (transfer_clock)
    );

    always_ff @(posedge transfer_clock) begin
      transfer_value <= stage[k];
    end

    assign transfer[k] = transfer_value;
  end

  assign apply_cfg0 = transfer[0];
  assign apply_cfg1 = transfer[1];

  // slot modes of the core
  // Enable and running change one at a time in the core, so each synchronised pair reads as the
  // old mode or the new one. Running counts only with the enable, which hides the mix that a core
  // reset can leave for one edge before core_up falls.
  logic [1:0] enable_sync;
  logic [1:0] running_sync;

  for (genvar k = 0; k < 2; k++) begin : g_mode_sync
    wme_sync u_enable_sync (
      .clk   (pclk),
      .rst_n (preset_n),
      .d     (core_enable[k]),
      .q     (enable_sync[k])
    );

    wme_sync u_running_sync (
      .clk   (pclk),
      .rst_n (preset_n),
      .d     (core_running[k]),
      .q     (running_sync[k])
    );
  end

  assign slot_enabled = enable_sync & {2{core_up}};
  assign slot_running = running_sync & slot_enabled;

  // table transfer registers, loaded from the held bus when the request rises
  logic table_clock;

  wme_clock_gate u_table_gate (
    .clk     (pclk),
    .enable  (launch[2]),
    .scan_en (scan_en),
    .gclk    (table_clock)
  );

  always_ff @(posedge table_clock) begin
    tbl_xfer_we    <= apb_pwrite;
    tbl_xfer_addr  <= apb_paddr[11:2];
    tbl_xfer_wdata <= apb_pwdata;
    tbl_xfer_mask  <= table_mask;
  end

endmodule
