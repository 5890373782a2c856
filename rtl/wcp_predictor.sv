// ------------------------------------------------------------------
// wcp_predictor.sv  Complex MAC array that applies a user's weights
// ------------------------------------------------------------------
module wcp_predictor #(
  parameter int LANES = wcp_pkg::LANES
) (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         core_rst_early,
  input  logic         scan_en,

  // Request
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [1:0]   req_user,

  // Prediction stream
  output logic         pred_tvalid,
  input  logic         pred_tready,
  output logic [127:0] pred_tdata,
  output logic [5:0]   pred_tuser,
  output logic         pred_tlast,

  // User state
  input  logic [11:0]  newest_slots,
  input  logic [11:0]  depths,
  input  logic [3:0]   weights_valid,
  input  logic [3:0]   active_bank,
  input  logic [15:0]  active_shift,

  // History reads
  output logic         hr_re,
  output logic [1:0]   hr_user,
  output logic [3:0]   hr_group,
  output logic [2:0]   hr_slot,
  input  logic         hr_gnt,
  input  logic         hr_rvalid,
  input  logic [127:0] hr_rdata,

  // Weight reads
  output logic         wr_re,
  output logic [1:0]   wr_user,
  output logic         wr_bank,
  output logic [2:0]   wr_word,
  input  logic [255:0] wr_rdata,

  // Latched state
  output logic         busy,
  output logic [1:0]   busy_user,
  output logic         busy_bank,
  output logic [11:0]  busy_slots,
  output logic [2:0]   busy_depth,
  output logic         no_weights
);

  localparam int WDEPTH = (LANES < 2) ? 2 : LANES;
  localparam int HDEPTH = (LANES < 2) ? 2 : LANES;
  localparam int WPTR   = $clog2(WDEPTH);
  localparam int HPTR   = $clog2(HDEPTH);

  logic         gclk;
  logic         gate_enable;

  // ----------------------------------------------------------------
  // Request and latched state
  // ----------------------------------------------------------------
  logic         ready_next;
  logic         accepted;
  logic [1:0]   accepted_user;
  logic [2:0]   accepted_newest;
  logic         run;
  logic         zero_mode;
  logic [3:0]   shift;
  logic [39:0]  bias;

  // ----------------------------------------------------------------
  // Weight fetch
  // ----------------------------------------------------------------
  logic [7:0]   weight_reads;
  logic         weight_issue;
  logic [2:0]   weight_flight;
  logic [2:0]   weight_reserved;
  logic [255:0] weight_fifo [WDEPTH];
  logic [WPTR-1:0] weight_read_ptr;
  logic [WPTR-1:0] weight_write_ptr;
  logic [WPTR-1:0] weight_second_ptr;
  logic [2:0]   weight_count;
  logic [255:0] weight_head;
  logic [255:0] weight_second;
  logic [511:0] weight_window;

  // ----------------------------------------------------------------
  // History fetch
  // ----------------------------------------------------------------
  logic [6:0]   history_reads;
  logic         history_load;
  logic         history_take;
  logic         pending;
  logic         pending_zero;
  logic [1:0]   history_age;
  logic [2:0]   zero_flight;
  logic         history_push;
  logic [2:0]   history_reserved;
  logic [127:0] history_fifo [HDEPTH];
  logic [HPTR-1:0] history_read_ptr;
  logic [HPTR-1:0] history_write_ptr;
  logic [HPTR-1:0] history_second_ptr;
  logic [2:0]   history_count;
  logic [127:0] history_head;
  logic [127:0] history_second;
  logic [255:0] history_window;

  // ----------------------------------------------------------------
  // Operand issue
  // ----------------------------------------------------------------
  logic [5:0]   position;
  logic [3:0]   issue_group;
  logic         issue_done;
  logic [2:0]   word_offset;
  logic [3:0]   age_offset;
  logic         need_weight_second;
  logic         need_history_second;
  logic         issue;
  logic         group_start;
  logic         group_end;
  logic         weight_pop;
  logic         history_pop;
  logic [1:0]   groups_open;

  logic         op_valid [LANES];
  logic [5:0]   op_index [LANES];
  logic [31:0]  op_weight [LANES];
  logic [31:0]  op_sample [LANES];

  logic         mult_valid [LANES];
  logic [5:0]   mult_index [LANES];
  logic         prod_valid [LANES];
  logic [5:0]   prod_index [LANES];
  logic [32:0]  prod_re [LANES];
  logic [32:0]  prod_im [LANES];

  // ----------------------------------------------------------------
  // Accumulation and output
  // ----------------------------------------------------------------
  logic         acc_take [4];
  logic [1:0]   acc_lane [4];
  logic         acc_first [4];
  logic [32:0]  addend_re [4];
  logic [32:0]  addend_im [4];
  logic [39:0]  acc_re [4];
  logic [39:0]  acc_im [4];
  logic         round_low;
  logic         round_high;
  logic [39:0]  unit_a_re;
  logic [39:0]  unit_a_im;
  logic [39:0]  unit_b_re;
  logic [39:0]  unit_b_im;
  logic [63:0]  rounded;

  logic         zero_fill;
  logic         result_fill;
  logic         result_valid;
  logic [127:0] result_data;
  logic [4:0]   result_count;
  logic [5:0]   result_user;
  logic         result_last;
  logic         beat_taken;

  // ----------------------------------------------------------------
  // Clock gate
  // ----------------------------------------------------------------
  assign gate_enable = accepted | busy;

  wcp_clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .force_open (core_rst),
    .scan_en    (scan_en),
    .gclk       (gclk)
  );

  // ----------------------------------------------------------------
  // Request port
  // ----------------------------------------------------------------
  // The port registers run on the free clock, so that req_valid never
  // reaches the clock gate, whose clock arrives a whole subtree ahead of
  // the registers.
  assign ready_next = ~core_rst & ~core_rst_early & ~busy & ~accepted & ~(req_valid & req_ready);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      req_ready <= 1'b0;
      accepted  <= 1'b0;
    end else begin
      req_ready <= ready_next;
      accepted  <= req_valid & req_ready;
    end
  end

  always_ff @(posedge clk) begin
    accepted_user <= req_user;
  end

  // ----------------------------------------------------------------
  // Latch at accept
  // ----------------------------------------------------------------
  // Rounding constant, added once at the start of every sum
  function automatic logic [39:0] rounding_bias(input logic [3:0] amount);
    if (amount == 4'd0) begin
      return 40'd0;
    end
    return 40'd1 << (amount - 4'd1);
  endfunction

  // The request's state is sampled one cycle after the handshake, so
  // that req_user passes no logic before its first register.
  assign accepted_newest = newest_slots[3*accepted_user +: 3];
  assign beat_taken      = pred_tvalid & pred_tready;

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      busy       <= 1'b0;
      run        <= 1'b0;
      zero_mode  <= 1'b0;
      no_weights <= 1'b0;
    end else begin
      no_weights <= accepted & ~weights_valid[accepted_user];
      if (accepted) begin
        busy      <= 1'b1;
        run       <= weights_valid[accepted_user];
        zero_mode <= ~weights_valid[accepted_user];
      end else if (beat_taken && pred_tlast) begin
        busy      <= 1'b0;
        run       <= 1'b0;
        zero_mode <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (accepted) begin
      busy_user  <= accepted_user;
      busy_bank  <= active_bank[accepted_user];
      busy_depth <= depths[3*accepted_user +: 3];
      shift      <= active_shift[4*accepted_user +: 4];
      bias       <= rounding_bias(active_shift[4*accepted_user +: 4]);
      for (int a = 0; a < 4; a++) begin
        busy_slots[3*a +: 3] <= (accepted_newest >= 3'(a)) ? accepted_newest - 3'(a) : accepted_newest + 3'(6 - a);
      end
    end
  end


  // ----------------------------------------------------------------
  // Weight fetch
  // ----------------------------------------------------------------
  // Words 0 to 7 are read once per group. The weight port is always
  // served, so a read returns exactly three cycles later.
  assign weight_issue = run & (weight_reads != 8'd128) & ({1'b0, weight_reserved} < 4'(WDEPTH) + {3'd0, weight_pop});

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      wr_re         <= 1'b0;
      weight_flight <= 3'd0;
    end else begin
      wr_re         <= weight_issue;
      weight_flight <= {weight_flight[1:0], wr_re};
    end
  end

  always_ff @(posedge gclk) begin
    if (accepted) begin
      weight_reads    <= 8'd0;
      weight_reserved <= 3'd0;
    end else begin
      if (weight_issue) begin
        weight_reads <= weight_reads + 8'd1;
      end
      weight_reserved <= weight_reserved + {2'd0, weight_issue} - {2'd0, weight_pop};
    end
  end

  always_ff @(posedge gclk) begin
    wr_word <= weight_reads[2:0];
  end

  assign wr_user = busy_user;
  assign wr_bank = busy_bank;

  // ----------------------------------------------------------------
  // Weight buffer
  // ----------------------------------------------------------------
  always_ff @(posedge gclk) begin
    if (weight_flight[2]) begin
      weight_fifo[weight_write_ptr] <= wr_rdata;
    end
  end

  always_ff @(posedge gclk) begin
    if (accepted) begin
      weight_read_ptr  <= '0;
      weight_write_ptr <= '0;
      weight_count     <= 3'd0;
    end else begin
      if (weight_flight[2]) begin
        weight_write_ptr <= (weight_write_ptr == WPTR'(WDEPTH - 1)) ? '0 : weight_write_ptr + WPTR'(1);
      end
      if (weight_pop) begin
        weight_read_ptr <= weight_second_ptr;
      end
      weight_count <= weight_count + {2'd0, weight_flight[2]} - {2'd0, weight_pop};
    end
  end

  assign weight_second_ptr = (weight_read_ptr == WPTR'(WDEPTH - 1)) ? '0 : weight_read_ptr + WPTR'(1);
  assign weight_head       = weight_fifo[weight_read_ptr];
  assign weight_second     = weight_fifo[weight_second_ptr];
  assign weight_window     = (LANES > 2) ? {weight_second, weight_head} : {weight_head, weight_head};

  // ----------------------------------------------------------------
  // History fetch
  // ----------------------------------------------------------------
  // Ages at or beyond the latched depth are not read. They pass a
  // local delay line of the same length and enter the buffer as zero,
  // in order with the real reads.
  assign history_age  = history_reads[1:0];
  assign history_take = pending & (pending_zero | hr_gnt);
  assign history_load = run & (history_reads != 7'd64) & (~pending | history_take)
                      & ({1'b0, history_reserved} < 4'(HDEPTH) + {3'd0, history_pop});

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      pending     <= 1'b0;
      hr_re       <= 1'b0;
      zero_flight <= 3'd0;
    end else begin
      if (history_load) begin
        pending <= 1'b1;
        hr_re   <= ({1'b0, history_age} < busy_depth);
      end else if (history_take) begin
        pending <= 1'b0;
        hr_re   <= 1'b0;
      end
      zero_flight <= {zero_flight[1:0], history_take & pending_zero};
    end
  end

  always_ff @(posedge gclk) begin
    if (history_load) begin
      pending_zero <= ({1'b0, history_age} >= busy_depth);
      hr_group     <= history_reads[5:2];
      hr_slot      <= busy_slots[3*history_age +: 3];
    end
  end

  always_ff @(posedge gclk) begin
    if (accepted) begin
      history_reads    <= 7'd0;
      history_reserved <= 3'd0;
    end else begin
      if (history_load) begin
        history_reads <= history_reads + 7'd1;
      end
      history_reserved <= history_reserved + {2'd0, history_load} - {2'd0, history_pop};
    end
  end

  assign hr_user = busy_user;

  // ----------------------------------------------------------------
  // History buffer
  // ----------------------------------------------------------------
  assign history_push = hr_rvalid | zero_flight[2];

  always_ff @(posedge gclk) begin
    if (history_push) begin
      history_fifo[history_write_ptr] <= zero_flight[2] ? 128'd0 : hr_rdata;
    end
  end

  always_ff @(posedge gclk) begin
    if (accepted) begin
      history_read_ptr  <= '0;
      history_write_ptr <= '0;
      history_count     <= 3'd0;
    end else begin
      if (history_push) begin
        history_write_ptr <= (history_write_ptr == HPTR'(HDEPTH - 1)) ? '0 : history_write_ptr + HPTR'(1);
      end
      if (history_pop) begin
        history_read_ptr <= history_second_ptr;
      end
      history_count <= history_count + {2'd0, history_push} - {2'd0, history_pop};
    end
  end

  assign history_second_ptr = (history_read_ptr == HPTR'(HDEPTH - 1)) ? '0 : history_read_ptr + HPTR'(1);
  assign history_head       = history_fifo[history_read_ptr];
  assign history_second     = history_fifo[history_second_ptr];
  assign history_window     = (LANES > 2) ? {history_second, history_head} : {history_head, history_head};

  // ----------------------------------------------------------------
  // Operand issue
  // ----------------------------------------------------------------
  // Lane l takes product n = position + l of the group, n = 4i + c,
  // from weight word n / 8 and history age n / 16. A cycle can reach
  // into the next buffered word only when LANES is three.
  assign word_offset = position[2:0];
  assign age_offset  = position[3:0];

  always_comb begin
    need_weight_second  = 1'b0;
    need_history_second = 1'b0;
    for (int l = 1; l < LANES; l++) begin
      if (7'(position) + 7'(l) < 7'd64) begin
        if (4'(word_offset) + 4'(l) >= 4'd8) begin
          need_weight_second = 1'b1;
        end
        if (5'(age_offset) + 5'(l) >= 5'd16) begin
          need_history_second = 1'b1;
        end
      end
    end
  end

  assign issue = run & ~issue_done
               & (weight_count > {2'd0, need_weight_second})
               & (history_count > {2'd0, need_history_second})
               & ((position != 6'd0) | (groups_open != 2'd2));

  assign group_start = issue & (position == 6'd0);
  assign group_end   = 7'(position) + 7'(LANES) >= 7'd64;
  assign weight_pop  = issue & (4'(position[2:0]) + 4'(LANES) >= 4'd8);
  assign history_pop = issue & (5'(position[3:0]) + 5'(LANES) >= 5'd16);

  always_ff @(posedge gclk) begin
    if (accepted) begin
      position    <= 6'd0;
      issue_group <= 4'd0;
      issue_done  <= 1'b0;
    end else if (issue) begin
      if (group_end) begin
        position    <= 6'd0;
        issue_group <= issue_group + 4'd1;
        issue_done  <= (issue_group == 4'd15);
      end else begin
        position <= position + 6'(LANES);
      end
    end
  end

  // Groups started and not yet taken at the port. Two at most, so that
  // the result register is always free when a group completes.
  always_ff @(posedge gclk) begin
    if (core_rst) begin
      groups_open <= 2'd0;
    end else if (pred_tready) begin
      groups_open <= groups_open + {1'b0, group_start} - {1'b0, pred_tvalid & run};
    end else begin
      groups_open <= groups_open + {1'b0, group_start};
    end
  end

  // ----------------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------------
  for (genvar l = 0; l < LANES; l++) begin : lane
    logic [5:0] index;
    logic [3:0] weight_select;
    logic [2:0] sample_select;

    assign index         = position + 6'(l);
    assign weight_select = 4'(position[2:0]) + 4'(l);
    assign sample_select = 3'((5'(position[3:0]) + 5'(l)) >> 2);

    always_ff @(posedge gclk) begin
      if (core_rst) begin
        op_valid[l]   <= 1'b0;
        mult_valid[l] <= 1'b0;
        prod_valid[l] <= 1'b0;
      end else begin
        op_valid[l]   <= issue & (7'(position) + 7'(l) < 7'd64);
        mult_valid[l] <= op_valid[l];
        prod_valid[l] <= mult_valid[l];
      end
    end

    always_ff @(posedge gclk) begin
      op_index[l]   <= index;
      op_weight[l]  <= weight_window[32*weight_select +: 32];
      op_sample[l]  <= history_window[32*sample_select +: 32];
      mult_index[l] <= op_index[l];
      prod_index[l] <= mult_index[l];
    end

    wcp_cmac16 u_cmac (
      .clk  (gclk),
      .a_re (op_sample[l][15:0]),
      .a_im (op_sample[l][31:16]),
      .b_re (op_weight[l][15:0]),
      .b_im (op_weight[l][31:16]),
      .p_re (prod_re[l]),
      .p_im (prod_im[l])
    );
  end

  // ----------------------------------------------------------------
  // Accumulators
  // ----------------------------------------------------------------
  // Products of one cycle have consecutive n, so each beam's sum takes
  // at most one of them. The choice is decoded a stage early, so that
  // the accumulator loop starts at registers.
  always_ff @(posedge gclk) begin
    for (int c = 0; c < 4; c++) begin
      acc_take[c]  <= 1'b0;
      acc_lane[c]  <= 2'd0;
      acc_first[c] <= 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (mult_valid[l] && mult_index[l][1:0] == 2'(c)) begin
          acc_take[c]  <= 1'b1;
          acc_lane[c]  <= 2'(l);
          acc_first[c] <= (mult_index[l][5:2] == 4'd0);
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      addend_re[c] = prod_re[0];
      addend_im[c] = prod_im[0];
      for (int l = 1; l < LANES; l++) begin
        if (acc_lane[c] == 2'(l)) begin
          addend_re[c] = prod_re[l];
          addend_im[c] = prod_im[l];
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int c = 0; c < 4; c++) begin
      if (acc_take[c]) begin
        acc_re[c] <= (acc_first[c] ? bias : acc_re[c]) + 40'($signed(addend_re[c]));
        acc_im[c] <= (acc_first[c] ? bias : acc_im[c]) + 40'($signed(addend_im[c]));
      end
    end
  end

  // Beams 0 and 1 are final one cycle after product 61 and beams 2 and
  // 3 one cycle after product 63. Each is read before the next group
  // first writes it.
  always_ff @(posedge gclk) begin
    if (core_rst) begin
      round_low  <= 1'b0;
      round_high <= 1'b0;
    end else begin
      round_low  <= 1'b0;
      round_high <= 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (prod_valid[l] && prod_index[l] == 6'd61) begin
          round_low <= 1'b1;
        end
        if (prod_valid[l] && prod_index[l] == 6'd63) begin
          round_high <= 1'b1;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Rounding
  // ----------------------------------------------------------------
  function automatic logic [15:0] narrow(input logic [39:0] value, input logic [3:0] amount);
    logic signed [39:0] shifted;
    shifted = $signed(value) >>> amount;
    if (shifted > 40'sd32767) begin
      return 16'h7FFF;
    end else if (shifted < -40'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  assign unit_a_re = round_high ? acc_re[2] : acc_re[0];
  assign unit_a_im = round_high ? acc_im[2] : acc_im[0];
  assign unit_b_re = round_high ? acc_re[3] : acc_re[1];
  assign unit_b_im = round_high ? acc_im[3] : acc_im[1];

  assign rounded = {narrow(unit_b_im, shift), narrow(unit_b_re, shift), narrow(unit_a_im, shift), narrow(unit_a_re, shift)};

  // ----------------------------------------------------------------
  // Result register
  // ----------------------------------------------------------------
  assign zero_fill   = zero_mode & ~result_valid & ~result_count[4];
  assign result_fill = round_high | zero_fill;

  always_ff @(posedge gclk) begin
    if (zero_fill) begin
      result_data <= 128'd0;
    end else if (round_low) begin
      result_data[63:0] <= rounded;
    end else if (round_high) begin
      result_data[127:64] <= rounded;
    end
  end

  always_ff @(posedge gclk) begin
    if (accepted) begin
      result_count <= 5'd0;
    end else if (result_fill) begin
      result_count <= result_count + 5'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      result_user <= 6'd0;
      result_last <= 1'b0;
    end else if (result_fill) begin
      result_user <= {busy_user, result_count[3:0]};
      result_last <= (result_count[3:0] == 4'd15);
    end
  end

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      result_valid <= 1'b0;
    end else if (pred_tready) begin
      result_valid <= result_fill;
    end else begin
      result_valid <= (result_valid & pred_tvalid) | result_fill;
    end
  end

  // ----------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------
  // pred_tready only selects between values prepared from registers.
  always_ff @(posedge gclk) begin
    if (core_rst) begin
      pred_tvalid <= 1'b0;
      pred_tuser  <= 6'd0;
      pred_tlast  <= 1'b0;
    end else if (pred_tready) begin
      pred_tvalid <= result_valid;
      pred_tuser  <= result_user;
      pred_tlast  <= result_last;
    end else begin
      pred_tvalid <= pred_tvalid | result_valid;
      pred_tuser  <= pred_tvalid ? pred_tuser : result_user;
      pred_tlast  <= pred_tvalid ? pred_tlast : result_last;
    end
  end

  always_ff @(posedge gclk) begin
    if (pred_tready) begin
      pred_tdata <= result_data;
    end else begin
      pred_tdata <= pred_tvalid ? pred_tdata : result_data;
    end
  end

endmodule
