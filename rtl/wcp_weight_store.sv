// ------------------------------------------------------------------
// wcp_weight_store.sv  Double-buffered weight memory and bank state
// ------------------------------------------------------------------
module wcp_weight_store (
  input  logic         clk,
  input  logic         core_rst,

  input  logic         gate_open,
  input  logic         scan_en,

  // Predictor reads
  input  logic         pr_re,
  input  logic [1:0]   pr_user,
  input  logic         pr_bank,
  input  logic [2:0]   pr_word,
  output logic [255:0] pr_rdata,

  // Solver writes
  input  logic         ws_req,
  input  logic [1:0]   ws_user,
  input  logic [2:0]   ws_word,
  input  logic [255:0] ws_wdata,
  output logic         ws_gnt,
  input  logic         ws_commit,
  input  logic [3:0]   ws_shift,

  // Bank held by a running prediction
  input  logic         pred_busy,
  input  logic [1:0]   pred_user,
  input  logic         pred_bank,

  output logic [3:0]   weights_valid,
  output logic [3:0]   active_bank,
  output logic [15:0]  active_shift
);

  logic       gclk;
  logic       gate_enable;
  logic       write_bank;
  logic       ce;
  logic [5:0] addr;
  logic [1:0] access;

  // ----------------------------------------------------------------
  // Port select
  // ----------------------------------------------------------------
  // The solver writes the inactive bank, and waits while a prediction
  // of the same user still reads that bank from before the last flip.
  assign write_bank = ~active_bank[ws_user];
  assign ws_gnt     = ws_req & ~pr_re & ~(pred_busy & (pred_user == ws_user) & (pred_bank == write_bank));
  assign ce         = pr_re | ws_gnt;
  assign addr       = pr_re ? {pr_bank, pr_user, pr_word} : {write_bank, ws_user, ws_word};

  // ----------------------------------------------------------------
  // Clock gate
  // ----------------------------------------------------------------
  assign gate_enable = pr_re | ws_req | ws_commit | (|access);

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
  // Memory
  // ----------------------------------------------------------------
  wcp_sram_64x256 wts (
    .clk   (gclk),
    .ce    (ce),
    .we    (ws_gnt),
    .addr  (addr),
    .wdata (ws_wdata),
    .rdata (pr_rdata)
  );

  // ----------------------------------------------------------------
  // Bank state per user
  // ----------------------------------------------------------------
  // Only the active bank's shift is kept, because a prediction latches
  // its bank's shift when it is accepted.
  always_ff @(posedge gclk) begin
    if (core_rst) begin
      weights_valid <= 4'd0;
      active_bank   <= 4'd0;
      active_shift  <= 16'd0;
    end else begin
      for (int user = 0; user < 4; user++) begin
        if (ws_commit && (ws_user == 2'(user))) begin
          weights_valid[user]       <= 1'b1;
          active_bank[user]         <= write_bank;
          active_shift[4*user +: 4] <= ws_shift;
        end
      end
    end
  end

endmodule
