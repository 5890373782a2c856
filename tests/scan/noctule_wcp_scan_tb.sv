// ------------------------------------------------------------------
// noctule_wcp_scan_tb.sv  Scan shift test of the gate-level netlist
// ------------------------------------------------------------------
`timescale 1ns/1ps

module noctule_wcp_scan_tb;

  // Chain lengths, clocks and the QN of every stage, in chain order
  `include "scan_chains.svh"

  localparam realtime HALF_PERIOD = 5.0;
  localparam int      CYCLES      = LONGEST + 200;
  localparam int      MIN_OVERLAP = 64;

  logic         clk = 1'b0;
  logic         axil_clk = 1'b0;
  logic [7:0]   scan_in = 8'd0;
  logic [7:0]   scan_out;

  logic         srs_tready;
  logic         req_ready;
  logic         pred_tvalid;
  logic [127:0] pred_tdata;
  logic [5:0]   pred_tuser;
  logic         pred_tlast;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic         s_axil_bvalid;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arready;
  logic         s_axil_rvalid;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  logic         pattern  [CHAIN_COUNT][CYCLES];
  logic         observed [CHAIN_COUNT][CYCLES + 1];
  int           out_errors   [CHAIN_COUNT];
  int           unknowns     [CHAIN_COUNT];
  int           stage_errors [CHAIN_COUNT];
  int           first_bad_stage [CHAIN_COUNT];

  // ----------------------------------------------------------------
  // Block in shift mode
  // ----------------------------------------------------------------
  noctule_wcp dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (1'b1),
    .axil_rst_n     (1'b1),
    .srs_tvalid     (1'b0),
    .srs_tready     (srs_tready),
    .srs_tdata      (128'd0),
    .srs_tuser      (6'd0),
    .srs_tlast      (1'b0),
    .req_valid      (1'b0),
    .req_ready      (req_ready),
    .req_user       (2'd0),
    .pred_tvalid    (pred_tvalid),
    .pred_tready    (1'b1),
    .pred_tdata     (pred_tdata),
    .pred_tuser     (pred_tuser),
    .pred_tlast     (pred_tlast),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (12'd0),
    .s_axil_awprot  (3'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (12'd0),
    .s_axil_arprot  (3'd0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------
  // Pattern
  // ----------------------------------------------------------------
  // Each chain gets its own xorshift sequence, so a chain that takes
  // another's data fails too.
  task automatic make_pattern(input int unsigned seed);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      logic [31:0] state;
      state = seed ^ (32'h9e3779b9 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][cycle] = state[31];
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Checks after each shift edge
  // ----------------------------------------------------------------
  // Stage p holds the bit shifted in p edges earlier, inverted p + 1
  // times. scan_out is the QN of the last stage.
  task automatic check_edge(input int edge_count);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int length;
      length = chain_length(chain);
      observed[chain][edge_count] = scan_out[chain];

      if (edge_count >= length) begin
        if ($isunknown(scan_out[chain])) begin
          unknowns[chain]++;
        end else if (scan_out[chain] !== (pattern[chain][edge_count - length] ^ length[0])) begin
          out_errors[chain]++;
        end
      end

      for (int position = 0; position < length && position < edge_count; position++) begin
        if (stage[chain][position] !== (pattern[chain][edge_count - 1 - position] ^ !position[0])) begin
          stage_errors[chain]++;
          if (position < first_bad_stage[chain]) begin
            first_bad_stage[chain] = position;
          end
        end
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Delay and inversion seen at scan_out
  // ----------------------------------------------------------------
  // The shortest delay at which scan_out follows the pattern, directly
  // or inverted, over every cycle after it; -1 if none does.
  task automatic measure_delay(input int chain, output int delay, output bit inverted);
    delay = -1;
    inverted = 1'b0;
    for (int candidate = 1; candidate <= CYCLES - MIN_OVERLAP && delay < 0; candidate++) begin
      for (int polarity = 0; polarity < 2 && delay < 0; polarity++) begin
        bit match;
        match = 1'b1;
        for (int edge_count = candidate; edge_count <= CYCLES && match; edge_count++) begin
          if (observed[chain][edge_count] !== (pattern[chain][edge_count - candidate] ^ polarity[0])) begin
            match = 1'b0;
          end
        end
        if (match) begin
          delay = candidate;
          inverted = polarity[0];
        end
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------
  // scan_in changes with the falling edge, half a period from the
  // rising edge that takes it.
  initial begin
    int unsigned seed;
    int          failed;
    int          stages;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 32'd1;
    end
    make_pattern(seed);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      out_errors[chain] = 0;
      unknowns[chain] = 0;
      stage_errors[chain] = 0;
      first_bad_stage[chain] = LONGEST;
    end

    // Clocks stay low for a period first, so the clock gates take scan_en
    #(2 * HALF_PERIOD);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(HALF_PERIOD);
      clk = 1'b1;
      axil_clk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
      axil_clk = 1'b0;
      check_edge(cycle + 1);
    end

    // Verdict per chain
    failed = 0;
    stages = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int    length;
      int    delay;
      bit    inverted;
      bit    pass;
      string polarity;
      length = chain_length(chain);
      stages += length;
      measure_delay(chain, delay, inverted);
      polarity = inverted ? "inverted" : "not inverted";
      pass = delay == length && inverted == length[0] && out_errors[chain] == 0 && unknowns[chain] == 0
             && stage_errors[chain] == 0;
      if (pass) begin
        $display("PASS chain %0d on %s: %0d stages, scan_out delayed %0d cycles, %s, %0d cycles compared",
                 chain, chain_clock(chain), length, delay, polarity, CYCLES - length + 1);
      end else begin
        failed++;
        if (delay < 0) begin
          $display("FAIL chain %0d on %s: %0d stages listed, scan_out follows the pattern at no delay",
                   chain, chain_clock(chain), length);
        end else begin
          $display("FAIL chain %0d on %s: %0d stages listed, scan_out delayed %0d cycles, %s",
                   chain, chain_clock(chain), length, delay, polarity);
        end
        $display("     %0d scan_out mismatches, %0d unknown, %0d stage mismatches, first at position %0d",
                 out_errors[chain], unknowns[chain], stage_errors[chain],
                 stage_errors[chain] > 0 ? first_bad_stage[chain] : -1);
      end
    end

    if (failed == 0) begin
      $display("SCAN PASS %0d chains, %0d stages, %0d shift cycles, seed %0d", CHAIN_COUNT, stages, CYCLES, seed);
      $finish;
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAIN_COUNT);
      $fatal(1, "scan shift failed");
    end
  end

endmodule
