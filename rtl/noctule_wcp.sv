// ------------------------------------------------------------------
// noctule_wcp.sv  Wiener channel predictor top level
// ------------------------------------------------------------------
module noctule_wcp (
  input  logic         clk,
  input  logic         axil_clk,
  input  logic         rst_n,
  input  logic         axil_rst_n,

  // SRS stream
  input  logic         srs_tvalid,
  output logic         srs_tready,
  input  logic [127:0] srs_tdata,
  input  logic [5:0]   srs_tuser,
  input  logic         srs_tlast,

  // Prediction request
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [1:0]   req_user,

  // Prediction stream
  output logic         pred_tvalid,
  input  logic         pred_tready,
  output logic [127:0] pred_tdata,
  output logic [5:0]   pred_tuser,
  output logic         pred_tlast,

  // AXI4-Lite slave
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  // Scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic         core_rst;
  logic         gate_open;
  logic         core_rst_early;

  // Ingest to history and control
  logic         ing_we;
  logic [1:0]   ing_user;
  logic [3:0]   ing_group;
  logic [2:0]   ing_slot;
  logic [127:0] ing_wdata;
  logic         commit;
  logic [1:0]   commit_user;
  logic         occ_dropped;
  logic [11:0]  newest_slots;
  logic [11:0]  depths;
  logic [3:0]   hold_user;

  // Predictor history reads
  logic         prd_re;
  logic [1:0]   prd_user;
  logic [3:0]   prd_group;
  logic [2:0]   prd_slot;
  logic         prd_gnt;
  logic         prd_rvalid;
  logic [127:0] prd_rdata;

  // Update history reads
  logic         upd_re_a;
  logic [2:0]   upd_slot_a;
  logic         upd_re_b;
  logic [2:0]   upd_slot_b;
  logic [1:0]   upd_hist_user;
  logic [3:0]   upd_group;
  logic         upd_gnt;
  logic         upd_rvalid;
  logic [127:0] upd_rdata_a;
  logic [127:0] upd_rdata_b;

  // Refresh control
  logic         upd_start;
  logic [1:0]   upd_user;
  logic [2:0]   upd_k;
  logic [2:0]   upd_newest;
  logic [2:0]   upd_depth;
  logic         upd_cov_valid;
  logic         upd_reads_done;
  logic         upd_done;
  logic         sol_start;
  logic [1:0]   sol_user;
  logic [15:0]  sol_load;
  logic         sol_done;
  logic         pivot_clamped;
  logic         weight_saturated;

  // Covariance store
  logic         cs_sel_solver;
  logic         upd_cs_ce;
  logic         upd_cs_we;
  logic [7:0]   upd_cs_addr;
  logic [127:0] upd_cs_wdata_re;
  logic [127:0] upd_cs_wdata_im;
  logic         sol_cs_ce;
  logic [7:0]   sol_cs_addr;
  logic [127:0] cs_rdata_re;
  logic [127:0] cs_rdata_im;

  // Weight store
  logic         ws_req;
  logic [1:0]   ws_user;
  logic [2:0]   ws_word;
  logic [255:0] ws_wdata;
  logic         ws_gnt;
  logic         ws_commit;
  logic [3:0]   ws_shift;
  logic         wr_re;
  logic [1:0]   wr_user;
  logic         wr_bank;
  logic [2:0]   wr_word;
  logic [255:0] wr_rdata;
  logic [3:0]   weights_valid;
  logic [3:0]   active_bank;
  logic [15:0]  active_shift;

  // Prediction state
  logic         pred_busy;
  logic [1:0]   pred_busy_user;
  logic         pred_busy_bank;
  logic [11:0]  pred_busy_slots;
  logic [2:0]   pred_busy_depth;
  logic         no_weights;

  // ----------------------------------------------------------------
  // Control, registers and resets
  // ----------------------------------------------------------------
  wcp_ctrl u_ctrl (
    .clk              (clk),
    .axil_clk         (axil_clk),
    .rst_n            (rst_n),
    .axil_rst_n       (axil_rst_n),
    .scan_en          (scan_en),
    .core_rst         (core_rst),
    .gate_open        (gate_open),
    .core_rst_early   (core_rst_early),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awprot    (s_axil_awprot),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arprot    (s_axil_arprot),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .commit           (commit),
    .commit_user      (commit_user),
    .occ_dropped      (occ_dropped),
    .newest_slots     (newest_slots),
    .depths           (depths),
    .hold_user        (hold_user),
    .upd_start        (upd_start),
    .upd_user         (upd_user),
    .upd_k            (upd_k),
    .upd_newest       (upd_newest),
    .upd_depth        (upd_depth),
    .upd_cov_valid    (upd_cov_valid),
    .upd_reads_done   (upd_reads_done),
    .upd_done         (upd_done),
    .cs_sel_solver    (cs_sel_solver),
    .sol_start        (sol_start),
    .sol_user         (sol_user),
    .sol_load         (sol_load),
    .sol_done         (sol_done),
    .pivot_clamped    (pivot_clamped),
    .weight_saturated (weight_saturated),
    .weights_valid    (weights_valid),
    .active_bank      (active_bank),
    .no_weights       (no_weights)
  );

  // ----------------------------------------------------------------
  // SRS ingest
  // ----------------------------------------------------------------
  wcp_srs_ingest u_srs_ingest (
    .clk            (clk),
    .core_rst       (core_rst),
    .gate_open      (gate_open),
    .core_rst_early (core_rst_early),
    .scan_en      (scan_en),
    .srs_tvalid   (srs_tvalid),
    .srs_tready   (srs_tready),
    .srs_tdata    (srs_tdata),
    .srs_tuser    (srs_tuser),
    .srs_tlast    (srs_tlast),
    .hold_user    (hold_user),
    .pred_busy    (pred_busy),
    .pred_user    (pred_busy_user),
    .pred_slots   (pred_busy_slots),
    .ing_we       (ing_we),
    .ing_user     (ing_user),
    .ing_group    (ing_group),
    .ing_slot     (ing_slot),
    .ing_wdata    (ing_wdata),
    .commit       (commit),
    .commit_user  (commit_user),
    .drop         (occ_dropped),
    .newest_slots (newest_slots),
    .depths       (depths)
  );

  // ----------------------------------------------------------------
  // History
  // ----------------------------------------------------------------
  wcp_history u_history (
    .clk         (clk),
    .core_rst    (core_rst),
    .gate_open   (gate_open),
    .scan_en     (scan_en),
    .ing_we      (ing_we),
    .ing_user    (ing_user),
    .ing_group   (ing_group),
    .ing_slot    (ing_slot),
    .ing_wdata   (ing_wdata),
    .prd_re      (prd_re),
    .prd_user    (prd_user),
    .prd_group   (prd_group),
    .prd_slot    (prd_slot),
    .prd_gnt     (prd_gnt),
    .prd_rvalid  (prd_rvalid),
    .prd_rdata   (prd_rdata),
    .upd_re_a    (upd_re_a),
    .upd_slot_a  (upd_slot_a),
    .upd_re_b    (upd_re_b),
    .upd_slot_b  (upd_slot_b),
    .upd_user    (upd_hist_user),
    .upd_group   (upd_group),
    .upd_gnt     (upd_gnt),
    .upd_rvalid  (upd_rvalid),
    .upd_rdata_a (upd_rdata_a),
    .upd_rdata_b (upd_rdata_b)
  );

  // ----------------------------------------------------------------
  // Covariance update
  // ----------------------------------------------------------------
  wcp_cov_update u_cov_update (
    .clk             (clk),
    .core_rst        (core_rst),
    .gate_open       (gate_open),
    .scan_en         (scan_en),
    .start           (upd_start),
    .start_user      (upd_user),
    .start_k         (upd_k),
    .start_newest    (upd_newest),
    .start_depth     (upd_depth),
    .start_cov_valid (upd_cov_valid),
    .reads_done      (upd_reads_done),
    .done            (upd_done),
    .hr_re_a         (upd_re_a),
    .hr_slot_a       (upd_slot_a),
    .hr_re_b         (upd_re_b),
    .hr_slot_b       (upd_slot_b),
    .hr_user         (upd_hist_user),
    .hr_group        (upd_group),
    .hr_gnt          (upd_gnt),
    .hr_rvalid       (upd_rvalid),
    .hr_rdata_a      (upd_rdata_a),
    .hr_rdata_b      (upd_rdata_b),
    .cs_ce           (upd_cs_ce),
    .cs_we           (upd_cs_we),
    .cs_addr         (upd_cs_addr),
    .cs_wdata_re     (upd_cs_wdata_re),
    .cs_wdata_im     (upd_cs_wdata_im),
    .cs_rdata_re     (cs_rdata_re),
    .cs_rdata_im     (cs_rdata_im)
  );

  // ----------------------------------------------------------------
  // Covariance store
  // ----------------------------------------------------------------
  wcp_cov_store u_cov_store (
    .clk          (clk),
    .core_rst     (core_rst),
    .gate_open    (gate_open),
    .scan_en      (scan_en),
    .sel_solver   (cs_sel_solver),
    .upd_ce       (upd_cs_ce),
    .upd_we       (upd_cs_we),
    .upd_addr     (upd_cs_addr),
    .upd_wdata_re (upd_cs_wdata_re),
    .upd_wdata_im (upd_cs_wdata_im),
    .sol_ce       (sol_cs_ce),
    .sol_addr     (sol_cs_addr),
    .rdata_re     (cs_rdata_re),
    .rdata_im     (cs_rdata_im)
  );

  // ----------------------------------------------------------------
  // Solver
  // ----------------------------------------------------------------
  wcp_solver u_solver (
    .clk              (clk),
    .core_rst         (core_rst),
    .gate_open        (gate_open),
    .scan_en          (scan_en),
    .start            (sol_start),
    .start_user       (sol_user),
    .start_load       (sol_load),
    .done             (sol_done),
    .pivot_clamped    (pivot_clamped),
    .weight_saturated (weight_saturated),
    .cs_ce            (sol_cs_ce),
    .cs_addr          (sol_cs_addr),
    .cs_rdata_re      (cs_rdata_re),
    .cs_rdata_im      (cs_rdata_im),
    .ws_req           (ws_req),
    .ws_user          (ws_user),
    .ws_word          (ws_word),
    .ws_wdata         (ws_wdata),
    .ws_gnt           (ws_gnt),
    .ws_commit        (ws_commit),
    .ws_shift         (ws_shift)
  );

  // ----------------------------------------------------------------
  // Weight store
  // ----------------------------------------------------------------
  wcp_weight_store u_weight_store (
    .clk           (clk),
    .core_rst      (core_rst),
    .gate_open     (gate_open),
    .scan_en       (scan_en),
    .pr_re         (wr_re),
    .pr_user       (wr_user),
    .pr_bank       (wr_bank),
    .pr_word       (wr_word),
    .pr_rdata      (wr_rdata),
    .ws_req        (ws_req),
    .ws_user       (ws_user),
    .ws_word       (ws_word),
    .ws_wdata      (ws_wdata),
    .ws_gnt        (ws_gnt),
    .ws_commit     (ws_commit),
    .ws_shift      (ws_shift),
    .pred_busy     (pred_busy),
    .pred_user     (pred_busy_user),
    .pred_bank     (pred_busy_bank),
    .weights_valid (weights_valid),
    .active_bank   (active_bank),
    .active_shift  (active_shift)
  );

  // ----------------------------------------------------------------
  // Predictor
  // ----------------------------------------------------------------
  wcp_predictor u_predictor (
    .clk            (clk),
    .core_rst       (core_rst),
    .gate_open      (gate_open),
    .core_rst_early (core_rst_early),
    .scan_en       (scan_en),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_user      (req_user),
    .pred_tvalid   (pred_tvalid),
    .pred_tready   (pred_tready),
    .pred_tdata    (pred_tdata),
    .pred_tuser    (pred_tuser),
    .pred_tlast    (pred_tlast),
    .newest_slots  (newest_slots),
    .depths        (depths),
    .weights_valid (weights_valid),
    .active_bank   (active_bank),
    .active_shift  (active_shift),
    .hr_re         (prd_re),
    .hr_user       (prd_user),
    .hr_group      (prd_group),
    .hr_slot       (prd_slot),
    .hr_gnt        (prd_gnt),
    .hr_rvalid     (prd_rvalid),
    .hr_rdata      (prd_rdata),
    .wr_re         (wr_re),
    .wr_user       (wr_user),
    .wr_bank       (wr_bank),
    .wr_word       (wr_word),
    .wr_rdata      (wr_rdata),
    .busy          (pred_busy),
    .busy_user     (pred_busy_user),
    .busy_bank     (pred_busy_bank),
    .busy_slots    (pred_busy_slots),
    .busy_depth    (pred_busy_depth),
    .no_weights    (no_weights)
  );

  // ----------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------
  // The chains are stitched after synthesis, which rewires these pins
  assign scan_out = 8'd0;

  logic unused_scan;
  assign unused_scan = ^{scan_in, pred_busy_depth};

endmodule
