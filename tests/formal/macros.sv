// Proof models of the kit cells behind the wrappers

// Latch-based clock gate, as in the kit's cell. formalff -declockgate turns its registers into
// enabled registers on clk_core.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic open_latched;

  always_latch begin
    if (!CLK) begin
      open_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & open_latched;

endmodule

// Single-port SRAM: masked write, write-through to DOUT when REN is set with WEN, DOUT held
// otherwise. The rows are registers. Until the second edge they read as preload, which is left free,
// because the wrappers' pin registers have no reset and the first edge may write unknown values.
//
// In a comparison the harness gives both designs the first design's rows (shared), so that both
// memories start equal and table reads are comparable, and ties reference_request to the first
// design's write request. The assertion below then holds every write of the second design equal to
// the first's, which keeps the shared rows exact.
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  (* anyseq *) logic [255:0][63:0] preload;
  (* anyseq *) logic [136:0]       reference_request;
  logic [255:0][63:0] rows;
  logic [255:0][63:0] shared;
  logic [1:0]         power_up = 2'b11;
  logic               write;
  logic [63:0]        merged;
  logic [136:0]       write_request;

  assign shared        = power_up[0] ? preload : rows;
  assign write         = A_MEN && A_WEN;
  assign merged        = (shared[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
  assign write_request = write ? {1'b1, A_ADDR, A_BM, A_DIN & A_BM} : '0;

  always_ff @(posedge A_CLK) begin
    power_up <= power_up >> 1;
    rows     <= shared;
    if (write) begin
      rows[A_ADDR] <= merged;
      if (A_REN) begin
        A_DOUT <= merged;
      end
    end else if (A_MEN && A_REN) begin
      A_DOUT <= shared[A_ADDR];
    end
  end

  always_comb begin
    if (power_up != 2'b11) begin
      assert (write_request == reference_request);
    end
  end

endmodule

// Two-port SRAM on one clock, port B reading only (its write enable is tied low in the wrapper),
// with preload, shared rows and the write check as in the single-port model. A read on port B of
// the row that port A writes in the same cycle returns the old word.
module RM_IHPSG13_2P_256x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [15:0] B_DIN,
  input  logic        B_DLY,
  output logic [15:0] B_DOUT,
  input  logic [15:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [15:0] B_BIST_DIN,
  input  logic [15:0] B_BIST_BM
);

  (* anyseq *) logic [255:0][15:0] preload;
  (* anyseq *) logic [40:0]        reference_request;
  logic [255:0][15:0] rows;
  logic [255:0][15:0] shared;
  logic [1:0]         power_up = 2'b11;
  logic               write;
  logic [15:0]        merged;
  logic [40:0]        write_request;

  assign shared        = power_up[0] ? preload : rows;
  assign write         = A_MEN && A_WEN;
  assign merged        = (shared[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
  assign write_request = write ? {1'b1, A_ADDR, A_BM, A_DIN & A_BM} : '0;

  always_ff @(posedge A_CLK) begin
    power_up <= power_up >> 1;
    rows     <= shared;
    if (write) begin
      rows[A_ADDR] <= merged;
      if (A_REN) begin
        A_DOUT <= merged;
      end
    end else if (A_MEN && A_REN) begin
      A_DOUT <= shared[A_ADDR];
    end
    if (B_MEN && B_REN) begin
      B_DOUT <= shared[B_ADDR];
    end
  end

  always_comb begin
    if (power_up != 2'b11) begin
      assert (write_request == reference_request);
    end
  end

endmodule
