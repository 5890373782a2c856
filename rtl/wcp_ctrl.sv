// ------------------------------------------------------------------
// wcp_ctrl.sv  Resets, registers, status and refresh control
// ------------------------------------------------------------------
module wcp_ctrl
  import wcp_pkg::*;
(
  input  logic        clk,
  input  logic        axil_clk,
  input  logic        rst_n,
  input  logic        axil_rst_n,
  input  logic        scan_en,
  output logic        core_rst,
  output logic        core_rst_early,
  output logic        gate_open,

  // AXI4-Lite slave
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic [2:0]  s_axil_awprot,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  input  logic [2:0]  s_axil_arprot,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  // Ingest
  input  logic        commit,
  input  logic [1:0]  commit_user,
  input  logic        occ_dropped,
  input  logic [11:0] newest_slots,
  input  logic [11:0] depths,
  output logic [3:0]  hold_user,

  // Covariance update
  output logic        upd_start,
  output logic [1:0]  upd_user,
  output logic [2:0]  upd_k,
  output logic [2:0]  upd_newest,
  output logic [2:0]  upd_depth,
  output logic        upd_cov_valid,
  input  logic        upd_reads_done,
  input  logic        upd_done,

  // Covariance store
  output logic        cs_sel_solver,

  // Solver
  output logic        sol_start,
  output logic [1:0]  sol_user,
  output logic [15:0] sol_load,
  input  logic        sol_done,
  input  logic        pivot_clamped,
  input  logic        weight_saturated,

  // Weight store and predictor
  input  logic [3:0]  weights_valid,
  input  logic [3:0]  active_bank,
  input  logic        no_weights
);

  logic        rst_meta_n;
  logic        rst_core_n;
  logic        axil_rst_q;
  logic        axil_rst_seen;
  logic        gclk;
  logic        gate_enable;

  logic [2:0]  k_config;
  logic [15:0] load_config;
  logic        command_toggle;
  logic [STATUS_BITS-1:0] command_status_clear;
  logic        command_clear_counters;
  logic        command_copy;
  logic        command_act;
  logic        clear_counters;

  logic [STATUS_BITS-1:0] events;
  logic [STATUS_BITS-1:0] status;
  logic [15:0] drop_count;
  logic [15:0] noweights_count;
  logic [15:0] refresh_count;
  logic [31:0] user_state;

  logic        refresh_active;
  logic        refresh_done;
  logic [3:0]  cov_valid;
  logic [3:0]  pending;
  logic [63:0] refresh_latency;

  // ----------------------------------------------------------------
  // Core reset pipeline
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    rst_meta_n <= rst_n;
    rst_core_n <= rst_meta_n;
  end

  assign core_rst = ~rst_core_n;

  // Port ready registers clear one edge ahead of the core, so that no
  // transfer is taken at the edge at which the core takes its reset.
  assign core_rst_early = ~rst_meta_n;

  // The unit clock gates are forced open during reset by a register of
  // their own, loaded from the same stage as rst_core_n, so that it equals
  // core_rst on every edge. core_rst reaches thousands of reset inputs
  // through its buffer tree; this register drives the eight gate enables
  // only, whose clocks arrive a whole subtree ahead of the registers.
  always_ff @(posedge clk) begin
    gate_open <= ~rst_meta_n;
  end

  // ----------------------------------------------------------------
  // Command crossing
  // ----------------------------------------------------------------
  // The copy follows the toggle on every edge. A difference is a command
  // only while neither domain is in reset, because a reset of one side
  // alone moves the toggle or the copy without a command behind it.
  always_ff @(posedge clk) begin
    axil_rst_seen <= axil_rst_q;
    command_copy  <= command_toggle;
  end

  assign command_act    = (command_toggle != command_copy) & ~core_rst & ~axil_rst_seen;
  assign clear_counters = command_act & command_clear_counters;

  // ----------------------------------------------------------------
  // Clock gate
  // ----------------------------------------------------------------
  assign gate_enable = refresh_active | refresh_done | commit | command_act | (|events);

  wcp_clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .force_open (gate_open),
    .scan_en    (scan_en),
    .gclk       (gclk)
  );

  // ----------------------------------------------------------------
  // Register interface
  // ----------------------------------------------------------------
  wcp_axil_regs u_regs (
    .axil_clk               (axil_clk),
    .axil_rst_n             (axil_rst_n),
    .core_rst               (core_rst),
    .axil_rst_q             (axil_rst_q),
    .s_axil_awvalid         (s_axil_awvalid),
    .s_axil_awready         (s_axil_awready),
    .s_axil_awaddr          (s_axil_awaddr),
    .s_axil_awprot          (s_axil_awprot),
    .s_axil_wvalid          (s_axil_wvalid),
    .s_axil_wready          (s_axil_wready),
    .s_axil_wdata           (s_axil_wdata),
    .s_axil_wstrb           (s_axil_wstrb),
    .s_axil_bvalid          (s_axil_bvalid),
    .s_axil_bready          (s_axil_bready),
    .s_axil_bresp           (s_axil_bresp),
    .s_axil_arvalid         (s_axil_arvalid),
    .s_axil_arready         (s_axil_arready),
    .s_axil_araddr          (s_axil_araddr),
    .s_axil_arprot          (s_axil_arprot),
    .s_axil_rvalid          (s_axil_rvalid),
    .s_axil_rready          (s_axil_rready),
    .s_axil_rdata           (s_axil_rdata),
    .s_axil_rresp           (s_axil_rresp),
    .k_config               (k_config),
    .load_config            (load_config),
    .command_toggle         (command_toggle),
    .command_status_clear   (command_status_clear),
    .command_clear_counters (command_clear_counters),
    .command_copy           (command_copy),
    .status                 (status),
    .drop_count             (drop_count),
    .noweights_count        (noweights_count),
    .refresh_count          (refresh_count),
    .user_state             (user_state),
    .refresh_latency        (refresh_latency)
  );

  // ----------------------------------------------------------------
  // Refresh sequencer
  // ----------------------------------------------------------------
  wcp_refresh_seq u_seq (
    .clk             (gclk),
    .core_rst        (core_rst),
    .k_config        (k_config),
    .load_config     (load_config),
    .commit          (commit),
    .commit_user     (commit_user),
    .newest_slots    (newest_slots),
    .depths          (depths),
    .hold_user       (hold_user),
    .upd_start       (upd_start),
    .upd_user        (upd_user),
    .upd_k           (upd_k),
    .upd_newest      (upd_newest),
    .upd_depth       (upd_depth),
    .upd_cov_valid   (upd_cov_valid),
    .upd_reads_done  (upd_reads_done),
    .upd_done        (upd_done),
    .sol_start       (sol_start),
    .sol_load        (sol_load),
    .sol_done        (sol_done),
    .sel_solver      (cs_sel_solver),
    .active          (refresh_active),
    .refresh_done    (refresh_done),
    .cov_valid       (cov_valid),
    .pending         (pending),
    .refresh_latency (refresh_latency)
  );

  assign sol_user = upd_user;

  // ----------------------------------------------------------------
  // Status bits
  // ----------------------------------------------------------------
  assign events[ST_OCC_DROPPED]      = occ_dropped;
  assign events[ST_PIVOT_CLAMPED]    = pivot_clamped;
  assign events[ST_WEIGHT_SATURATED] = weight_saturated;
  assign events[ST_NO_WEIGHTS]       = no_weights;
  assign events[ST_REFRESH_DONE]     = refresh_done;

  // An event in the cycle of its clear keeps the bit set
  always_ff @(posedge gclk) begin
    if (core_rst) begin
      status <= '0;
    end else begin
      status <= (status & ~({STATUS_BITS{command_act}} & command_status_clear)) | events;
    end
  end

  // ----------------------------------------------------------------
  // Event counters
  // ----------------------------------------------------------------
  // A clear in the cycle of an event leaves a count of one
  always_ff @(posedge gclk) begin
    if (core_rst) begin
      drop_count      <= 16'd0;
      noweights_count <= 16'd0;
      refresh_count   <= 16'd0;
    end else begin
      if (clear_counters) begin
        drop_count <= {15'd0, occ_dropped};
      end else if (occ_dropped && drop_count != 16'hFFFF) begin
        drop_count <= drop_count + 16'd1;
      end

      if (clear_counters) begin
        noweights_count <= {15'd0, no_weights};
      end else if (no_weights && noweights_count != 16'hFFFF) begin
        noweights_count <= noweights_count + 16'd1;
      end

      if (clear_counters) begin
        refresh_count <= {15'd0, refresh_done};
      end else if (refresh_done && refresh_count != 16'hFFFF) begin
        refresh_count <= refresh_count + 16'd1;
      end
    end
  end

  // ----------------------------------------------------------------
  // User state
  // ----------------------------------------------------------------
  always_comb begin
    for (int u = 0; u < USERS; u++) begin
      user_state[8*u +: 8] = {1'b0, pending[u], active_bank[u], weights_valid[u], cov_valid[u], depths[3*u +: 3]};
    end
  end

endmodule
