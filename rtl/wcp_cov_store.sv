// ------------------------------------------------------------------
// wcp_cov_store.sv  Covariance memories and their client select
// ------------------------------------------------------------------
module wcp_cov_store (
  input  logic         clk,
  input  logic         core_rst,

  input  logic         gate_open,
  input  logic         scan_en,
  input  logic         sel_solver,

  // Update
  input  logic         upd_ce,
  input  logic         upd_we,
  input  logic [7:0]   upd_addr,
  input  logic [127:0] upd_wdata_re,
  input  logic [127:0] upd_wdata_im,

  // Solver
  input  logic         sol_ce,
  input  logic [7:0]   sol_addr,

  output logic [127:0] rdata_re,
  output logic [127:0] rdata_im
);

  logic       gclk;
  logic       gate_enable;
  logic       ce;
  logic       we;
  logic [7:0] addr;
  logic [1:0] access;

  // ----------------------------------------------------------------
  // Client select
  // ----------------------------------------------------------------
  assign ce   = sel_solver ? sol_ce : upd_ce;
  assign we   = ~sel_solver & upd_ce & upd_we;
  assign addr = sel_solver ? sol_addr : upd_addr;

  // ----------------------------------------------------------------
  // Clock gate
  // ----------------------------------------------------------------
  assign gate_enable = ce | (|access);

  wcp_clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .force_open (gate_open),
    .scan_en    (scan_en),
    .gclk       (gclk)
  );

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      access <= 2'd0;
    end else begin
      access <= {access[0], ce};
    end
  end

  // ----------------------------------------------------------------
  // Memories
  // ----------------------------------------------------------------
  wcp_sram_256x128 cov0 (
    .clk   (gclk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (upd_wdata_re),
    .rdata (rdata_re)
  );

  wcp_sram_256x128 cov1 (
    .clk   (gclk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (upd_wdata_im),
    .rdata (rdata_im)
  );

endmodule
