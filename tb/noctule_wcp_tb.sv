// ------------------------------------------------------------------
// noctule_wcp_tb.sv  Self-checking top-level testbench of noctule_wcp
// ------------------------------------------------------------------
module noctule_wcp_tb;

  // ----------------------------------------------------------------
  // Command codes of the case files
  // ----------------------------------------------------------------
  localparam logic [7:0] OP_SRS          = 8'h01;
  localparam logic [7:0] OP_REQ          = 8'h02;
  localparam logic [7:0] OP_WAIT_SRS     = 8'h03;
  localparam logic [7:0] OP_WAIT_REQ     = 8'h04;
  localparam logic [7:0] OP_WAIT_PRED    = 8'h05;
  localparam logic [7:0] OP_WRITE        = 8'h06;
  localparam logic [7:0] OP_READ         = 8'h07;
  localparam logic [7:0] OP_POLL         = 8'h08;
  localparam logic [7:0] OP_WAIT_CYCLES  = 8'h09;
  localparam logic [7:0] OP_RESET        = 8'h0A;
  localparam logic [7:0] OP_WAIT_RESET   = 8'h0B;
  localparam logic [7:0] OP_MODE         = 8'h0C;
  localparam logic [7:0] OP_PRED_HOLD    = 8'h0D;
  localparam logic [7:0] OP_REFRESH_WAIT = 8'h0E;
  localparam logic [7:0] OP_B2B_START    = 8'h0F;
  localparam logic [7:0] OP_RATE_START   = 8'h10;
  localparam logic [7:0] OP_RATE_STOP    = 8'h11;
  localparam logic [7:0] OP_PRINT        = 8'h12;
  localparam logic [7:0] OP_SRS_PENDING  = 8'h13;
  localparam logic [7:0] OP_JUNK         = 8'h14;
  localparam logic [7:0] OP_CLEAR_RACE   = 8'h15;
  localparam logic [7:0] OP_READ_WRITE   = 8'h16;
  localparam logic [7:0] OP_END          = 8'hFF;

  localparam int COMMAND_WORDS = 65536;

  // ----------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------
  localparam logic [11:0] ADDR_STATUS        = 12'h00C;
  localparam logic [11:0] ADDR_REFRESH_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_LATENCY       = 12'h024;

  // A commit trails the transfer of its tlast beat by up to this many
  // cycles when the beat does not wait in the skid buffer.
  localparam int COMMIT_LAG = 8;

  // An event reaches STATUS within this many cycles of its port transfer.
  localparam int EVENT_LAG = 8;

  // ----------------------------------------------------------------
  // Clocks, resets and ports
  // ----------------------------------------------------------------
  logic            clk        = 1'b0;
  logic            axil_clk   = 1'b0;
  logic            rst_n      = 1'b1;
  logic            axil_rst_n = 1'b1;
  longint unsigned cycle      = 0;

  logic            srs_tvalid;
  logic            srs_tready;
  logic [127:0]    srs_tdata;
  logic [5:0]      srs_tuser;
  logic            srs_tlast;
  logic            req_valid;
  logic            req_ready;
  logic [1:0]      req_user;
  logic            req_real;
  int              req_index;
  logic            pred_tvalid;
  logic            pred_tready;
  logic [127:0]    pred_tdata;
  logic [5:0]      pred_tuser;
  logic            pred_tlast;

  logic            s_axil_awvalid;
  logic            s_axil_awready;
  logic [11:0]     s_axil_awaddr;
  logic [2:0]      s_axil_awprot;
  logic            s_axil_wvalid;
  logic            s_axil_wready;
  logic [31:0]     s_axil_wdata;
  logic [3:0]      s_axil_wstrb;
  logic            s_axil_bvalid;
  logic            s_axil_bready;
  logic [1:0]      s_axil_bresp;
  logic            s_axil_arvalid;
  logic            s_axil_arready;
  logic [11:0]     s_axil_araddr;
  logic [2:0]      s_axil_arprot;
  logic            s_axil_rvalid;
  logic            s_axil_rready;
  logic [31:0]     s_axil_rdata;
  logic [1:0]      s_axil_rresp;

  logic            scan_en    = 1'b0;
  logic [7:0]      scan_in    = '0;
  logic [7:0]      scan_out;

  // ----------------------------------------------------------------
  // Run state
  // ----------------------------------------------------------------
  string           test_name     = "";
  int unsigned     seed          = 1;
  real             period_ns     = 0.941;
  int              errors        = 0;
  int              progress      = 0;
  int              command_index = 0;
  logic [7:0]      command_op    = '0;
  logic [159:0]    commands [0:COMMAND_WORDS-1];
  bit              reset_running = 0;
  int              reset_arguments [4];
  bit              first_reset   = 1;
  int              b2b_user      = 0;
  longint unsigned refresh_max   = 0;
  longint unsigned refresh_all   = 0;
  longint unsigned group_cycles  = 0;
  int              refreshes_timed = 0;

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------
  // Both clocks change in one process, so every axil_clk rising edge falls
  // in the same time step as a clk rising edge and no process sees one
  // without the other.
  initial begin
    int high_ps;
    int low_ps;
    bit phase;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = $rtoi(period_ns * 1000.0 / 2.0);
    low_ps  = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    phase   = 0;
    forever begin
      #(low_ps * 1ps);
      clk = 1'b1;
      axil_clk = !phase;
      phase = !phase;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ----------------------------------------------------------------
  // Design and bench units
  // ----------------------------------------------------------------
  noctule_wcp dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .srs_tvalid     (srs_tvalid),
    .srs_tready     (srs_tready),
    .srs_tdata      (srs_tdata),
    .srs_tuser      (srs_tuser),
    .srs_tlast      (srs_tlast),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_user       (req_user),
    .pred_tvalid    (pred_tvalid),
    .pred_tready    (pred_tready),
    .pred_tdata     (pred_tdata),
    .pred_tuser     (pred_tuser),
    .pred_tlast     (pred_tlast),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  wcp_tb_axil_master u_axil (
    .axil_clk   (axil_clk),
    .axil_rst_n (axil_rst_n),
    .cycle      (cycle),
    .awvalid    (s_axil_awvalid),
    .awready    (s_axil_awready),
    .awaddr     (s_axil_awaddr),
    .awprot     (s_axil_awprot),
    .wvalid     (s_axil_wvalid),
    .wready     (s_axil_wready),
    .wdata      (s_axil_wdata),
    .wstrb      (s_axil_wstrb),
    .bvalid     (s_axil_bvalid),
    .bready     (s_axil_bready),
    .bresp      (s_axil_bresp),
    .arvalid    (s_axil_arvalid),
    .arready    (s_axil_arready),
    .araddr     (s_axil_araddr),
    .arprot     (s_axil_arprot),
    .rvalid     (s_axil_rvalid),
    .rready     (s_axil_rready),
    .rdata      (s_axil_rdata),
    .rresp      (s_axil_rresp)
  );

  wcp_tb_srs_source u_srs (
    .clk        (clk),
    .rst_n      (rst_n),
    .cycle      (cycle),
    .srs_tvalid (srs_tvalid),
    .srs_tready (srs_tready),
    .srs_tdata  (srs_tdata),
    .srs_tuser  (srs_tuser),
    .srs_tlast  (srs_tlast)
  );

  wcp_tb_request_source u_req (
    .clk       (clk),
    .rst_n     (rst_n),
    .cycle     (cycle),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .req_user  (req_user),
    .req_real  (req_real),
    .req_index (req_index)
  );

  wcp_tb_pred_sink u_sink (
    .clk         (clk),
    .pred_tvalid (pred_tvalid),
    .pred_tready (pred_tready)
  );

  wcp_tb_checker u_checker (
    .clk         (clk),
    .rst_n       (rst_n),
    .cycle       (cycle),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_user    (req_user),
    .req_real    (req_real),
    .req_index   (req_index),
    .srs_tvalid  (srs_tvalid),
    .srs_tready  (srs_tready),
    .pred_tvalid (pred_tvalid),
    .pred_tready (pred_tready),
    .pred_tdata  (pred_tdata),
    .pred_tuser  (pred_tuser),
    .pred_tlast  (pred_tlast)
  );

  wcp_tb_reset_monitor u_monitor (
    .clk         (clk),
    .axil_clk    (axil_clk),
    .rst_n       (rst_n),
    .axil_rst_n  (axil_rst_n),
    .cycle       (cycle),
    .srs_tvalid  (srs_tvalid),
    .srs_tready  (srs_tready),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .pred_tvalid (pred_tvalid),
    .awvalid     (s_axil_awvalid),
    .awready     (s_axil_awready),
    .wvalid      (s_axil_wvalid),
    .wready      (s_axil_wready),
    .bvalid      (s_axil_bvalid),
    .arvalid     (s_axil_arvalid),
    .arready     (s_axil_arready),
    .rvalid      (s_axil_rvalid)
  );

  wcp_tb_watchdog u_watchdog (
    .clk           (clk),
    .cycle         (cycle),
    .progress      (progress),
    .command_index (command_index),
    .command_op    (command_op)
  );

  // ----------------------------------------------------------------
  // Helpers
  // ----------------------------------------------------------------
  task automatic error(input string text);
    errors++;
    if (errors <= 8) begin
      $display("ERROR %s: cycle %0d time %0t ps: command %0d: %s", test_name, cycle, $realtime,
               command_index, text);
    end
  endtask

  task automatic step(input int count);
    repeat (count) begin
      @(posedge clk);
      #1ps;
    end
  endtask

  function automatic string text_of(input logic [127:0] data);
    string text;
    text = "";
    for (int i = 15; i >= 0; i--) begin
      if (data[8*i +: 8] != 8'h00) begin
        text = {text, string'(data[8*i +: 8])};
      end
    end
    return text;
  endfunction

  task automatic axil_write(input logic [11:0] addr, input logic [31:0] value, input logic [3:0] strb,
                            output bit aborted);
    logic [1:0] resp;
    u_axil.write(addr, value, strb, resp, aborted);
  endtask

  task automatic axil_read(input logic [11:0] addr, output logic [31:0] value, output bit aborted);
    logic [1:0] resp;
    u_axil.read(addr, value, resp, aborted);
  endtask

  // A reset is driven just after an edge, so the design first samples it
  // at the next edge. Delays count from the next axil_clk edge.
  task automatic apply_reset(input int core_length, input int axil_length, input int core_delay,
                             input int axil_delay);
    if (first_reset) begin
      first_reset = 0;
      u_monitor.armed = 1;
    end
    @(posedge axil_clk);
    #1ps;
    fork
      begin
        if (core_length > 0) begin
          step(core_delay);
          rst_n = 1'b0;
          step(core_length);
          rst_n = 1'b1;
        end
      end
      begin
        if (axil_length > 0) begin
          repeat (axil_delay) begin
            @(posedge axil_clk);
            #1ps;
          end
          axil_rst_n = 1'b0;
          repeat (axil_length) begin
            @(posedge axil_clk);
            #1ps;
          end
          axil_rst_n = 1'b1;
        end
      end
    join
  endtask

  task automatic wait_sources();
    while (u_srs.pending() > 0) begin
      step(1);
    end
  endtask

  task automatic wait_requests();
    while (u_req.pending() > 0) begin
      step(1);
    end
  endtask

  task automatic wait_predictions();
    wait_requests();
    while (u_checker.outstanding() > 0) begin
      step(1);
    end
  endtask

  task automatic set_mode(input int knob, input int value);
    case (knob)
      1: u_srs.gap_percent = value;
      2: u_srs.gap_max = value;
      3: u_req.gap_percent = value;
      4: u_req.gap_max = value;
      5: u_sink.ready_percent = value;
      6: u_axil.delay_percent = value;
      7: begin
        u_srs.probes  = (value != 0);
        u_req.probes  = (value != 0);
        u_axil.probes = (value != 0);
      end
      default: error($sformatf("unknown mode knob %0d", knob));
    endcase
  endtask

  // Poll REFRESH_COUNT until it reaches count, then time the refresh of
  // user from its last beat and compare with REFRESH_LATENCY of that user.
  // The refresh ends between the last read of the old count and the first
  // read of the new one, each sampled at its address edge, and the commit
  // trails the last beat by 1 to COMMIT_LAG cycles. One cycle more either
  // way allows for the sampling edge.
  task automatic refresh_wait(input int user, input int kind, input int count);
    logic [31:0]     value;
    logic [31:0]     latency_register;
    bit              aborted;
    bit              polled_early;
    longint unsigned old_sample;
    longint unsigned new_sample;
    longint unsigned seen;
    longint unsigned latency;
    longint unsigned shortest;
    longint unsigned longest;
    polled_early = 0;
    old_sample   = 0;
    forever begin
      axil_read(ADDR_REFRESH_COUNT, value, aborted);
      if (!aborted && value[15:0] >= count[15:0]) begin
        break;
      end
      if (!aborted) begin
        polled_early = 1;
        old_sample = u_axil.address_cycle;
      end
    end
    new_sample = u_axil.address_cycle;
    seen       = u_axil.response_cycle;
    if (value[15:0] != count[15:0]) begin
      error($sformatf("REFRESH_COUNT reads %0d, expected %0d", value[15:0], count));
    end
    if (kind != 0) begin
      latency  = seen - u_srs.last_beat_cycle[user];
      longest  = new_sample - u_srs.last_beat_cycle[user];
      shortest = 1;
      if (polled_early && old_sample > u_srs.last_beat_cycle[user] + COMMIT_LAG + 1) begin
        shortest = old_sample - u_srs.last_beat_cycle[user] - COMMIT_LAG - 1;
      end
      axil_read(ADDR_LATENCY + 12'(4 * user), latency_register, aborted);
      $display("LATENCY user %0d refresh %0d cycles from its last beat (REFRESH_LATENCY_%0d %0d, ports allow %0d to %0d)",
               user, latency, user, latency_register[15:0], shortest, longest);
      if (aborted || latency_register[15:0] < shortest || latency_register[15:0] > longest) begin
        error($sformatf("REFRESH_LATENCY_%0d reads %0d, the ports allow %0d to %0d", user,
                        latency_register[15:0], shortest, longest));
      end
      refreshes_timed++;
      if (kind == 1 && latency > refresh_max) begin
        refresh_max = latency;
      end
      if (kind == 3) begin
        refresh_all = seen - u_srs.last_beat_cycle[b2b_user];
      end
    end
  endtask

  // Count the port transfers of one event kind inside a window of cycles.
  function automatic int events_between(input bit drops, input longint unsigned first,
                                        input longint unsigned last);
    int count;
    count = 0;
    if (drops) begin
      for (int j = 0; j < u_srs.tlast_cycles.size(); j++) begin
        count += int'(u_srs.tlast_cycles[j] >= first && u_srs.tlast_cycles[j] <= last);
      end
    end else begin
      for (int j = 0; j < u_req.accept_cycles.size(); j++) begin
        count += int'(u_req.accept_cycles[j] >= first && u_req.accept_cycles[j] <= last);
      end
    end
    return count;
  endfunction

  // Clear STATUS bits, or the counters, while their events fire. The clear
  // acts between the write's acceptance and its response. An event after
  // the response must be kept, and one well before the write must be gone.
  // Drops and requests must come from users that never wait in the skid
  // buffer, so that each event lands within EVENT_LAG of its transfer.
  task automatic clear_race(input logic [4:0] mask, input bit counters, input int iterations);
    logic [31:0]     value;
    bit              aborted;
    longint unsigned written;
    longint unsigned issued;
    longint unsigned sampled;
    longint unsigned early;
    int              kept;
    int              cleared;
    int              open;
    int              low;
    int              high;
    int              counted;
    kept    = 0;
    cleared = 0;
    open    = 0;
    counted = 0;
    for (int i = 0; i < iterations; i++) begin
      bit clear_counters;
      clear_counters = counters && (i % 2 == 1);
      step(int'(u_axil.random_word() % 24));
      issued = cycle;
      early  = issued > EVENT_LAG ? issued - EVENT_LAG : 0;
      if (clear_counters) begin
        axil_write(12'h010, 32'd1, 4'hF, aborted);
      end else begin
        axil_write(ADDR_STATUS, {27'd0, mask}, 4'hF, aborted);
      end
      written = u_axil.response_cycle;
      step(int'(u_axil.random_word() % 48));
      if (clear_counters) begin
        for (int kind = 0; kind < 2; kind++) begin
          axil_read(kind == 0 ? 12'h014 : 12'h018, value, aborted);
          sampled = u_axil.address_cycle;
          low  = events_between(kind == 0, written + 1, sampled > EVENT_LAG ? sampled - EVENT_LAG - 1 : 0);
          high = events_between(kind == 0, early, sampled);
          counted++;
          if (int'(value[15:0]) < low || int'(value[15:0]) > high) begin
            error($sformatf("%s reads %0d after CLEAR_COUNTERS, the ports allow %0d to %0d",
                            kind == 0 ? "DROP_COUNT" : "NOWEIGHTS_COUNT", value[15:0], low, high));
          end
        end
      end else begin
        axil_read(ADDR_STATUS, value, aborted);
        sampled = u_axil.address_cycle;
        for (int bit_index = 0; bit_index < 5; bit_index++) begin
          bit drops;
          int late;
          int near;
          if (!mask[bit_index] || (bit_index != 0 && bit_index != 3)) begin
            continue;
          end
          drops = (bit_index == 0);
          late  = events_between(drops, written + 1, sampled > EVENT_LAG ? sampled - EVENT_LAG - 1 : 0);
          near  = events_between(drops, early, sampled);
          if (late > 0) begin
            kept++;
            if (!value[bit_index]) begin
              error($sformatf("STATUS bit %0d lost an event that came after its clear", bit_index));
            end
          end else if (near == 0) begin
            cleared++;
            if (value[bit_index]) begin
              error($sformatf("STATUS bit %0d still set after its clear with no event since", bit_index));
            end
          end else begin
            open++;
          end
        end
      end
    end
    $display("clear race: %0d STATUS checks kept a later event, %0d saw the bit cleared, %0d too close to judge, %0d counter checks",
             kept, cleared, open, counted);
    if (kept == 0 || cleared == 0 || (counters && counted == 0)) begin
      error("clear race did not reach every outcome");
    end
  endtask

  // ----------------------------------------------------------------
  // Command sequencer
  // ----------------------------------------------------------------
  initial begin
    string           base;
    int              handle;
    logic [159:0]    word;
    logic [7:0]      op;
    logic [23:0]     argument;
    logic [127:0]    data;
    logic [31:0]     value;
    bit              aborted;
    int              order;
    int              total_errors;

    for (int i = 0; i < COMMAND_WORDS; i++) begin
      commands[i] = '0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR no +test=NAME given (workload, resets, reset_phases, occasion_faults, config_live,");
      $display("      no_weights, commit_during_predict, full_scale, status_clear, backpressure, registers)");
      $display("BENCH FAIL");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    base = $sformatf("tests/cases/%s_s%0d", test_name, seed);
    handle = $fopen({base, ".cmd.hex"}, "r");
    if (handle == 0) begin
      $display("ERROR %s: case file %s.cmd.hex not found; run python3 tests/gen_cases.py", test_name, base);
      $display("BENCH FAIL");
      $finish;
    end
    $fclose(handle);
    $readmemh({base, ".cmd.hex"}, commands);
    u_checker.load(test_name, {base, ".exp.hex"});
    u_checker.test_name = test_name;
    u_monitor.test_name = test_name;
    u_watchdog.test_name = test_name;
    u_axil.test_name = test_name;
    u_srs.seed(seed);
    u_req.seed(seed);
    u_sink.seed(seed);
    u_axil.seed(seed);
    $display("noctule_wcp_tb: test %s seed %0d, clk %0.3f ns, axil_clk %0.3f ns", test_name, seed,
             period_ns, 2.0 * period_ns);

    step(1);
    for (int pc = 0; pc < COMMAND_WORDS; pc++) begin
      word          = commands[pc];
      op            = word[159:152];
      argument      = word[151:128];
      data          = word[127:0];
      command_index = pc;
      command_op    = op;
      progress++;
      if (op == OP_END) begin
        break;
      end
      case (op)
        OP_SRS: begin
          u_srs.push(argument[6], argument[5:0], data);
        end
        OP_REQ: begin
          u_req.push(argument[1:0], int'(data[31:0]));
        end
        OP_WAIT_SRS: begin
          wait_sources();
        end
        OP_WAIT_REQ: begin
          wait_requests();
        end
        OP_WAIT_PRED: begin
          wait_predictions();
        end
        OP_WRITE: begin
          axil_write(argument[11:0], data[31:0], data[35:32], aborted);
          if (aborted) begin
            $display("NOTE %s: write to %03h cut by reset at cycle %0d", test_name, argument[11:0], cycle);
          end
        end
        OP_READ: begin
          // an alternative value stands where a reset may or may not have cut a command
          axil_read(argument[11:0], value, aborted);
          if (!aborted && ((value ^ data[31:0]) & data[63:32]) != 0 &&
              !(data[96] && ((value ^ data[95:64]) & data[63:32]) == 0)) begin
            if (data[96]) begin
              error($sformatf("read of %03h gives %08h, expected %08h or %08h under mask %08h",
                              argument[11:0], value, data[31:0], data[95:64], data[63:32]));
            end else begin
              error($sformatf("read of %03h gives %08h, expected %08h under mask %08h", argument[11:0],
                              value, data[31:0], data[63:32]));
            end
          end
        end
        OP_POLL: begin
          do begin
            axil_read(argument[11:0], value, aborted);
          end while (aborted || ((value ^ data[31:0]) & data[63:32]) != 0);
        end
        OP_WAIT_CYCLES: begin
          step(int'(data[31:0]));
        end
        OP_RESET: begin
          // the sequencer moves on while a background reset runs, so the
          // reset takes its arguments from variables that only this command sets
          reset_arguments[0] = int'(data[15:0]);
          reset_arguments[1] = int'(data[31:16]);
          reset_arguments[2] = int'(data[47:32]);
          reset_arguments[3] = int'(data[63:48]);
          if (data[64]) begin
            reset_running = 1;
            fork
              begin
                apply_reset(reset_arguments[0], reset_arguments[1], reset_arguments[2], reset_arguments[3]);
                reset_running = 0;
              end
            join_none
          end else begin
            apply_reset(reset_arguments[0], reset_arguments[1], reset_arguments[2], reset_arguments[3]);
          end
        end
        OP_WAIT_RESET: begin
          while (reset_running) begin
            step(1);
          end
        end
        OP_MODE: begin
          set_mode(int'(argument[7:0]), int'(data[31:0]));
        end
        OP_PRED_HOLD: begin
          if (data[31:0] == 32'hFFFF_FFFF) begin
            u_sink.release_hold();
          end else begin
            u_sink.hold(int'(data[31:0]));
          end
        end
        OP_REFRESH_WAIT: begin
          refresh_wait(int'(argument[1:0]), int'(argument[7:4]), int'(data[15:0]));
        end
        OP_B2B_START: begin
          b2b_user = int'(argument[1:0]);
        end
        OP_RATE_START: begin
          u_checker.rate_start();
        end
        OP_RATE_STOP: begin
          u_checker.rate_stop();
          if (u_checker.rate_count == 0) begin
            error("no complete prediction inside the rate window");
          end else begin
            group_cycles = (u_checker.rate_max + 14) / 15;
            $display("RATE %0d predictions, longest %0d cycles from group 0 to group 15, %0d beats in %0d cycles",
                     u_checker.rate_count, u_checker.rate_max, u_checker.rate_beats,
                     u_checker.rate_last - u_checker.rate_first + 1);
          end
        end
        OP_PRINT: begin
          $display("-- %s (cycle %0d)", text_of(data), cycle);
        end
        OP_SRS_PENDING: begin
          if (u_srs.pending() < int'(data[31:0])) begin
            error($sformatf("%0d SRS beats still waiting, expected at least %0d", u_srs.pending(),
                            data[31:0]));
          end
        end
        OP_JUNK: begin
          u_srs.junk_until = cycle + longint'(data[31:0]);
          u_req.junk_until = cycle + longint'(data[31:0]);
          u_sink.ready_percent = 50;
          step(int'(data[31:0]));
          u_sink.ready_percent = 100;
        end
        OP_CLEAR_RACE: begin
          clear_race(argument[4:0], argument[8], int'(data[31:0]));
        end
        OP_READ_WRITE: begin
          u_axil.read_write(argument[11:0], data[31:0], value, order);
          if (value != (order <= 0 ? data[63:32] : data[95:64])) begin
            error($sformatf("read and write of %03h offered together: read %08h, order %0d, expected %08h",
                            argument[11:0], value, order, order <= 0 ? data[63:32] : data[95:64]));
          end else begin
            $display("read and write of %03h offered together: read accepted %0s the write, read %08h",
                     argument[11:0], order < 0 ? "before" : (order == 0 ? "with" : "after"), value);
          end
        end
        default: begin
          error($sformatf("unknown command %02h", op));
        end
      endcase
    end

    // closing checks
    wait_predictions();
    wait_sources();
    step(64);
    if (u_checker.outstanding() != 0) begin
      error($sformatf("%0d predictions never finished", u_checker.outstanding()));
    end
    if (refresh_max > 0) begin
      $display("FIGURE refresh_cycles %0d", refresh_max);
    end
    if (refresh_all > 0) begin
      $display("FIGURE refresh_all_cycles %0d", refresh_all);
    end
    if (group_cycles > 0) begin
      $display("FIGURE predict_group_cycles %0d", group_cycles);
    end
    if (test_name == "workload" && (refresh_max == 0 || refresh_all == 0 || group_cycles == 0)) begin
      error("workload did not measure every figure");
    end
    $display("beat spacing at pred_tready 1: %0d gaps with weights (%0d without SRS beats), %0d between zero beats",
             u_checker.weight_gaps, u_checker.exact_gaps, u_checker.zero_gaps);
    if ((test_name == "workload" && u_checker.exact_gaps == 0) ||
        (test_name == "no_weights" && u_checker.zero_gaps == 0)) begin
      error("no beat spacing judged");
    end
    total_errors = errors + u_checker.errors + u_monitor.errors + u_axil.errors;
    $display("SUMMARY %s: %0d commands, %0d cycles, %0d predictions (%0d beats bit-exact, %0d cut by reset),",
             test_name, command_index, cycle, u_checker.predictions, u_checker.beats_ok, u_checker.truncated);
    $display("SUMMARY %s: %0d SRS beats, %0d requests, %0d AXI4-Lite reads, %0d writes, %0d cut by reset,",
             test_name, u_srs.accepted, u_req.accepted, u_axil.reads, u_axil.writes, u_axil.aborted_count);
    $display("SUMMARY %s: %0d core and %0d AXI4-Lite resets, %0d offers refused in reset, %0d errors",
             test_name, u_monitor.core_resets, u_monitor.axil_resets, u_monitor.refused, total_errors);
    if (total_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
