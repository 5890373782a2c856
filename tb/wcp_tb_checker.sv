// ------------------------------------------------------------------
// wcp_tb_checker.sv  Bit-exact check of every prediction beat
// ------------------------------------------------------------------
module wcp_tb_checker (
  input  logic            clk,
  input  logic            rst_n,
  input  longint unsigned cycle,
  input  logic            req_valid,
  input  logic            req_ready,
  input  logic [1:0]      req_user,
  input  logic            req_real,
  input  int              req_index,
  input  logic            srs_tvalid,
  input  logic            srs_tready,
  input  logic            pred_tvalid,
  input  logic            pred_tready,
  input  logic [127:0]    pred_tdata,
  input  logic [5:0]      pred_tuser,
  input  logic            pred_tlast
);

  localparam int EXPECT_WORDS = 32768;
  localparam int REPORT_LIMIT = 8;

  // Beat spacing while pred_tready stays 1. SRS beats are written into
  // the history ahead of the predictor's reads, so a gap with weights is
  // exact only when no SRS beat came in it or in the 64 cycles before it.
  localparam int WEIGHTS_GAP = 64;
  localparam int ZEROS_GAP   = 2;

  // expected beat: [127:0] data, [133:128] tuser, [136] tlast, [137] no weights
  logic [143:0]    expected [0:EXPECT_WORDS-1];
  string           test_name   = "";
  bit              armed       = 0;
  int              errors      = 0;
  int              beats_seen  = 0;
  int              beats_ok    = 0;
  int              predictions = 0;
  int              truncated   = 0;
  int              open_index [$];
  int              position    = 0;
  bit              low_seen    = 0;

  // stream stability
  bit              stalled     = 0;
  logic [134:0]    stalled_beat;

  // beat spacing
  longint unsigned beat_cycle  = 0;
  longint unsigned srs_cycle   = 0;
  bit              srs_seen    = 0;
  bit              gap_open    = 0;
  int              weight_gaps = 0;
  int              exact_gaps  = 0;
  int              zero_gaps   = 0;

  // rate window
  bit              rate_on     = 0;
  longint unsigned first_cycle = 0;
  longint unsigned rate_max    = 0;
  longint unsigned rate_first  = 0;
  longint unsigned rate_last   = 0;
  int              rate_count  = 0;
  int              rate_beats  = 0;

  task automatic load(input string name, input string file);
    test_name = name;
    for (int i = 0; i < EXPECT_WORDS; i++) begin
      expected[i] = '0;
    end
    $readmemh(file, expected);
  endtask

  function automatic int outstanding();
    return open_index.size();
  endfunction

  task automatic error(input string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR %s: cycle %0d time %0t ps: %s", test_name, cycle, $realtime, text);
    end
  endtask

  function automatic string beams(input logic [127:0] word);
    string text;
    text = "";
    for (int b = 0; b < 4; b++) begin
      text = {text, $sformatf(" (%0d,%0d)", $signed(word[32*b +: 16]), $signed(word[32*b+16 +: 16]))};
    end
    return text;
  endfunction

  task automatic rate_start();
    rate_on    = 1;
    rate_max   = 0;
    rate_count = 0;
    rate_beats = 0;
    rate_first = 0;
    rate_last  = 0;
  endtask

  task automatic rate_stop();
    rate_on = 0;
  endtask

  always @(posedge clk) begin
    // a core reset cuts every prediction in flight
    if (!rst_n) begin
      low_seen = 1;
    end else if (low_seen) begin
      low_seen = 0;
      if (armed && open_index.size() > 0) begin
        truncated += open_index.size();
      end
      open_index.delete();
      position = 0;
      stalled  = 0;
      gap_open = 0;
      armed    = 1;
    end

    if (armed) begin
      if (req_valid && req_ready && req_real) begin
        open_index.push_back(req_index);
      end

      if (stalled && rst_n && !low_seen) begin
        if (!pred_tvalid) begin
          error("pred_tvalid fell before the beat was accepted");
        end else if ({pred_tlast, pred_tuser, pred_tdata} != stalled_beat) begin
          error("pred beat changed while pred_tready was low");
        end
      end

      // The spacing of two beats of one prediction is judged only when
      // pred_tready was 1 from the first of them becoming valid to the
      // transfer of the second.
      if (srs_tvalid && srs_tready) begin
        srs_seen  = 1;
        srs_cycle = cycle;
      end
      if (!pred_tready) begin
        gap_open = 0;
      end
      if (pred_tvalid && pred_tready && position > 0 && gap_open && open_index.size() > 0) begin
        logic [143:0]    previous;
        longint unsigned gap;
        bit              quiet;
        previous = expected[open_index[0] * 16 + position - 1];
        gap      = cycle - beat_cycle;
        quiet    = !srs_seen || srs_cycle + WEIGHTS_GAP < beat_cycle;
        if (previous[137]) begin
          zero_gaps++;
          if (gap != ZEROS_GAP) begin
            error($sformatf("request %0d zero beat %0d came %0d cycles after the one before at pred_tready 1, expected %0d",
                            open_index[0], position, gap, ZEROS_GAP));
          end
        end else begin
          weight_gaps++;
          exact_gaps += int'(quiet);
          if (quiet && gap != WEIGHTS_GAP) begin
            error($sformatf("request %0d beat %0d came %0d cycles after the one before at pred_tready 1, expected %0d",
                            open_index[0], position, gap, WEIGHTS_GAP));
          end else if (gap < WEIGHTS_GAP) begin
            error($sformatf("request %0d beat %0d came %0d cycles after the one before at pred_tready 1, expected at least %0d",
                            open_index[0], position, gap, WEIGHTS_GAP));
          end
        end
      end
      if (pred_tvalid && pred_tready) begin
        beat_cycle = cycle;
        gap_open   = !stalled;
      end
      stalled = pred_tvalid && !pred_tready;
      stalled_beat = {pred_tlast, pred_tuser, pred_tdata};

      // beats only for an accepted request
      if (pred_tvalid && rst_n && open_index.size() == 0) begin
        error($sformatf("pred_tvalid with no accepted request open, tuser %02h", pred_tuser));
      end

      if (pred_tvalid && pred_tready) begin
        beats_seen++;
        if (open_index.size() == 0) begin
          error($sformatf("unexpected pred beat tuser %02h tlast %0b data%s",
                          pred_tuser, pred_tlast, beams(pred_tdata)));
        end else begin
          logic [143:0] want;
          int           slot;
          slot = open_index[0] * 16 + position;
          want = expected[slot];
          if (pred_tdata != want[127:0] || pred_tuser != want[133:128] || pred_tlast != want[136]) begin
            error($sformatf("request %0d beat %0d mismatch: got user %0d group %0d last %0b%s, expected user %0d group %0d last %0b%s",
                            open_index[0], position, pred_tuser[5:4], pred_tuser[3:0], pred_tlast,
                            beams(pred_tdata), want[133:132], want[131:128], want[136], beams(want[127:0])));
          end else begin
            beats_ok++;
          end
          if (position == 0) begin
            first_cycle = cycle;
          end
          if (rate_on) begin
            rate_beats++;
            if (rate_first == 0) begin
              rate_first = cycle;
            end
            rate_last = cycle;
          end
          position++;
          if (position == 16) begin
            if (rate_on && cycle - first_cycle > rate_max) begin
              rate_max = cycle - first_cycle;
            end
            if (rate_on) begin
              rate_count++;
            end
            position = 0;
            predictions++;
            void'(open_index.pop_front());
          end
        end
      end
    end
  end

endmodule
