// ------------------------------------------------------------------
// wcp_history.sv  History memories and their arbiter
// ------------------------------------------------------------------
module wcp_history (
  input  logic         clk,
  input  logic         core_rst,

  input  logic         gate_open,
  input  logic         scan_en,

  // Ingest writes
  input  logic         ing_we,
  input  logic [1:0]   ing_user,
  input  logic [3:0]   ing_group,
  input  logic [2:0]   ing_slot,
  input  logic [127:0] ing_wdata,

  // Predictor reads
  input  logic         prd_re,
  input  logic [1:0]   prd_user,
  input  logic [3:0]   prd_group,
  input  logic [2:0]   prd_slot,
  output logic         prd_gnt,
  output logic         prd_rvalid,
  output logic [127:0] prd_rdata,

  // Update reads
  input  logic         upd_re_a,
  input  logic [2:0]   upd_slot_a,
  input  logic         upd_re_b,
  input  logic [2:0]   upd_slot_b,
  input  logic [1:0]   upd_user,
  input  logic [3:0]   upd_group,
  output logic         upd_gnt,
  output logic         upd_rvalid,
  output logic [127:0] upd_rdata_a,
  output logic [127:0] upd_rdata_b
);

  logic         gclk;
  logic         gate_enable;

  logic         ing_macro;
  logic         prd_macro;
  logic         upd_macro_a;
  logic         upd_macro_b;
  logic [7:0]   ing_addr;
  logic [7:0]   prd_addr;
  logic [7:0]   upd_addr_a;
  logic [7:0]   upd_addr_b;

  logic [1:0]   taken;
  logic [1:0]   upd_need;
  logic         upd_split;

  logic [1:0]   ce;
  logic [1:0]   we;
  logic [7:0]   addr [2];
  logic [127:0] rdata [2];

  logic [2:0]   access;
  logic [2:0]   prd_pending;
  logic [2:0]   prd_select;
  logic [2:0]   upd_pending;
  logic [2:0]   upd_select_a;
  logic [2:0]   upd_select_b;

  // ----------------------------------------------------------------
  // Macro and address of each request
  // ----------------------------------------------------------------
  // Slot s of (user, group) lies in macro (s + group) mod 2 at
  // address {user, group, s[2:1]}.
  assign ing_macro   = ing_slot[0] ^ ing_group[0];
  assign prd_macro   = prd_slot[0] ^ prd_group[0];
  assign upd_macro_a = upd_slot_a[0] ^ upd_group[0];
  assign upd_macro_b = upd_slot_b[0] ^ upd_group[0];

  assign ing_addr   = {ing_user, ing_group, ing_slot[2:1]};
  assign prd_addr   = {prd_user, prd_group, prd_slot[2:1]};
  assign upd_addr_a = {upd_user, upd_group, upd_slot_a[2:1]};
  assign upd_addr_b = {upd_user, upd_group, upd_slot_b[2:1]};

  // ----------------------------------------------------------------
  // Arbitration: ingest, then predictor, then update
  // ----------------------------------------------------------------
  assign prd_gnt = prd_re & ~(ing_we & (ing_macro == prd_macro));

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      taken[m]    = (ing_we & (ing_macro == 1'(m))) | (prd_gnt & (prd_macro == 1'(m)));
      upd_need[m] = (upd_re_a & (upd_macro_a == 1'(m))) | (upd_re_b & (upd_macro_b == 1'(m)));
    end
  end

  // A pair in one macro is never granted; the update splits it.
  assign upd_split = upd_re_a & upd_re_b & (upd_macro_a == upd_macro_b);
  assign upd_gnt   = (upd_re_a | upd_re_b) & ~upd_split & ~|(upd_need & taken);

  // ----------------------------------------------------------------
  // Macro pins
  // ----------------------------------------------------------------
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      ce[m]   = taken[m] | (upd_gnt & upd_need[m]);
      we[m]   = ing_we & (ing_macro == 1'(m));
      addr[m] = upd_addr_b;
      if (ing_we && ing_macro == 1'(m)) begin
        addr[m] = ing_addr;
      end else if (prd_gnt && prd_macro == 1'(m)) begin
        addr[m] = prd_addr;
      end else if (upd_re_a && upd_macro_a == 1'(m)) begin
        addr[m] = upd_addr_a;
      end
    end
  end

  // ----------------------------------------------------------------
  // Clock gate
  // ----------------------------------------------------------------
  assign gate_enable = ing_we | prd_re | upd_re_a | upd_re_b | (|access);

  wcp_clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .force_open (gate_open),
    .scan_en    (scan_en),
    .gclk       (gclk)
  );

  // ----------------------------------------------------------------
  // Memories
  // ----------------------------------------------------------------
  wcp_sram_256x128 hist0 (
    .clk   (gclk),
    .ce    (ce[0]),
    .we    (we[0]),
    .addr  (addr[0]),
    .wdata (ing_wdata),
    .rdata (rdata[0])
  );

  wcp_sram_256x128 hist1 (
    .clk   (gclk),
    .ce    (ce[1]),
    .we    (we[1]),
    .addr  (addr[1]),
    .wdata (ing_wdata),
    .rdata (rdata[1])
  );

  // ----------------------------------------------------------------
  // Read return
  // ----------------------------------------------------------------
  // The gate stays open three cycles after an access, so that the
  // wrapper's macro and read registers complete it.
  always_ff @(posedge gclk) begin
    if (core_rst) begin
      access      <= 3'd0;
      prd_pending <= 3'd0;
      upd_pending <= 3'd0;
    end else begin
      access      <= {access[1:0], |ce};
      prd_pending <= {prd_pending[1:0], prd_gnt};
      upd_pending <= {upd_pending[1:0], upd_gnt};
    end
  end

  always_ff @(posedge gclk) begin
    prd_select   <= {prd_select[1:0], prd_macro};
    upd_select_a <= {upd_select_a[1:0], upd_macro_a};
    upd_select_b <= {upd_select_b[1:0], upd_macro_b};
  end

  assign prd_rvalid  = prd_pending[2];
  assign prd_rdata   = prd_select[2] ? rdata[1] : rdata[0];
  assign upd_rvalid  = upd_pending[2];
  assign upd_rdata_a = upd_select_a[2] ? rdata[1] : rdata[0];
  assign upd_rdata_b = upd_select_b[2] ? rdata[1] : rdata[0];

endmodule
