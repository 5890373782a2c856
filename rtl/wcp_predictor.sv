// ------------------------------------------------------------------
// wcp_predictor.sv  Complex MAC array that applies a user's weights
// ------------------------------------------------------------------
module wcp_predictor (
  input  logic         clk,
  input  logic         core_rst,

  input  logic         gate_open,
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
  logic         weight_loaded;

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
  logic [1:0]   history_reserved;
  logic [127:0] history_fifo [2];
  logic         history_read_ptr;
  logic         history_write_ptr;
  logic [1:0]   history_count;
  logic [127:0] history_head;

  // ----------------------------------------------------------------
  // Operand issue
  // ----------------------------------------------------------------
  logic [5:0]   position;
  logic [3:0]   issue_group;
  logic         issue_done;
  logic         issue;
  logic         history_pop;

  logic         op_valid;
  logic [5:0]   op_index;
  logic [31:0]  op_weight;
  logic [31:0]  op_sample;
  logic         mult_valid;
  logic [5:0]   mult_index;
  logic [32:0]  prod_re;
  logic [32:0]  prod_im;

  // ----------------------------------------------------------------
  // Accumulation and output
  // ----------------------------------------------------------------
  logic         sum_take;
  logic         sum_first;
  logic         sum_last;
  logic [1:0]   sum_beam;
  logic [39:0]  acc_re [4];
  logic [39:0]  acc_im [4];
  logic         round_valid;
  logic [1:0]   round_beam;
  logic [31:0]  rounded;

  logic         zero_fill;
  logic         beat_fill;
  logic [4:0]   beat_count;
  logic         beat_taken;

  // ----------------------------------------------------------------
  // Clock gate
  // ----------------------------------------------------------------
  assign gate_enable = accepted | busy;

  wcp_clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .force_open (gate_open),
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
  // Words 0 to 7 are read once per group, and the products take their
  // weights straight from the read data register of the weight store,
  // which holds a word until the next read. The port is always served,
  // so a read returns exactly four cycles after it is issued here. The
  // next word is therefore read with the product of weight 4 of the
  // current one, and arrives just after its weight 7 has been taken.
  // Issue can stall only before a product of weight 0 or 4, so the word
  // is still there for weights 5 to 7.
  assign weight_issue = run & (weight_reads != 8'd128)
                      & ((weight_reads == 8'd0) | (issue & (position[2:0] == 3'd4)));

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
      weight_reads  <= 8'd0;
      weight_loaded <= 1'b0;
    end else begin
      if (weight_issue) begin
        weight_reads <= weight_reads + 8'd1;
      end
      if (weight_flight[2]) begin
        weight_loaded <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    wr_word <= weight_reads[2:0];
  end

  assign wr_user = busy_user;
  assign wr_bank = busy_bank;

  // ----------------------------------------------------------------
  // History fetch
  // ----------------------------------------------------------------
  // Ages at or beyond the latched depth are not read. They pass a
  // local delay line of the same length and enter the buffer as zero,
  // in order with the real reads.
  assign history_age  = history_reads[1:0];
  assign history_take = pending & (pending_zero | hr_gnt);
  assign history_load = run & (history_reads != 7'd64) & (~pending | history_take)
                      & ({1'b0, history_reserved} < 3'd2 + {2'd0, history_pop});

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
      history_reserved <= 2'd0;
    end else begin
      if (history_load) begin
        history_reads <= history_reads + 7'd1;
      end
      history_reserved <= history_reserved + {1'b0, history_load} - {1'b0, history_pop};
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
      history_read_ptr  <= 1'b0;
      history_write_ptr <= 1'b0;
      history_count     <= 2'd0;
    end else begin
      history_write_ptr <= history_write_ptr ^ history_push;
      history_read_ptr  <= history_read_ptr ^ history_pop;
      history_count     <= history_count + {1'b0, history_push} - {1'b0, history_pop};
    end
  end

  assign history_head = history_fifo[history_read_ptr];

  // ----------------------------------------------------------------
  // Operand issue
  // ----------------------------------------------------------------
  // Product n = 4i + c of a group takes weight n % 8 of word n / 8 and
  // beam i % 4 of history age i / 4.
  assign issue = run & ~issue_done & weight_loaded & (history_count != 2'd0)
               & ((position != 6'd60) | ~pred_tvalid);

  assign history_pop = issue & (position[3:0] == 4'd15);

  always_ff @(posedge gclk) begin
    if (accepted) begin
      position    <= 6'd0;
      issue_group <= 4'd0;
      issue_done  <= 1'b0;
    end else if (issue) begin
      position <= position + 6'd1;
      if (position == 6'd63) begin
        issue_group <= issue_group + 4'd1;
        issue_done  <= (issue_group == 4'd15);
      end
    end
  end

  // ----------------------------------------------------------------
  // Complex MAC
  // ----------------------------------------------------------------
  always_ff @(posedge gclk) begin
    if (core_rst) begin
      op_valid   <= 1'b0;
      mult_valid <= 1'b0;
    end else begin
      op_valid   <= issue;
      mult_valid <= op_valid;
    end
  end

  always_ff @(posedge gclk) begin
    op_index   <= position;
    op_weight  <= wr_rdata[32*position[2:0] +: 32];
    op_sample  <= history_head[32*position[3:2] +: 32];
    mult_index <= op_index;
  end

  wcp_cmac16 u_cmac (
    .clk  (gclk),
    .a_re (op_sample[15:0]),
    .a_im (op_sample[31:16]),
    .b_re (op_weight[15:0]),
    .b_im (op_weight[31:16]),
    .p_re (prod_re),
    .p_im (prod_im)
  );

  // ----------------------------------------------------------------
  // Accumulators
  // ----------------------------------------------------------------
  // Products arrive in the order of n, so the four beam sums rotate
  // through one adder: the front sum takes the product and moves to the
  // back. The flags are decoded a stage early, so that the accumulator
  // loop starts at registers.
  always_ff @(posedge gclk) begin
    if (core_rst) begin
      sum_take <= 1'b0;
    end else begin
      sum_take <= mult_valid;
    end
  end

  always_ff @(posedge gclk) begin
    sum_first <= mult_index[5:2] == 4'd0;
    sum_last  <= mult_index[5:2] == 4'd15;
    sum_beam  <= mult_index[1:0];
  end

  always_ff @(posedge gclk) begin
    if (sum_take) begin
      for (int c = 0; c < 3; c++) begin
        acc_re[c] <= acc_re[c+1];
        acc_im[c] <= acc_im[c+1];
      end
      acc_re[3] <= (sum_first ? bias : acc_re[0]) + 40'($signed(prod_re));
      acc_im[3] <= (sum_first ? bias : acc_im[0]) + 40'($signed(prod_im));
    end
  end

  // A beam's sum is final in the cycle after its product of i = 15, and
  // stays at the back for that cycle.
  always_ff @(posedge gclk) begin
    if (core_rst) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= sum_take & sum_last;
    end
  end

  always_ff @(posedge gclk) begin
    round_beam <= sum_beam;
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

  assign rounded = {narrow(acc_im[3], shift), narrow(acc_re[3], shift)};

  // ----------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------
  // The rounded beams go straight into the output register. Product 60,
  // the first of the last round of a group, is not issued while a beat
  // still waits at the port, so the register is free when the beams of
  // the group arrive.
  assign zero_fill = zero_mode & ~pred_tvalid & ~beat_count[4];
  assign beat_fill = (round_valid & (round_beam == 2'd3)) | zero_fill;

  // Beams are written by a constant loop: a variable part-select on the
  // left-hand side reads back wrongly in some simulators after Yosys.
  always_ff @(posedge gclk) begin
    for (int c = 0; c < 4; c++) begin
      if (zero_fill) begin
        pred_tdata[32*c +: 32] <= 32'd0;
      end else if (round_valid && (round_beam == 2'(c))) begin
        pred_tdata[32*c +: 32] <= rounded;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (accepted) begin
      beat_count <= 5'd0;
    end else if (beat_fill) begin
      beat_count <= beat_count + 5'd1;
    end
  end

  // pred_tready only selects between values prepared from registers.
  always_ff @(posedge gclk) begin
    if (core_rst) begin
      pred_tvalid <= 1'b0;
      pred_tuser  <= 6'd0;
      pred_tlast  <= 1'b0;
    end else begin
      if (pred_tready) begin
        pred_tvalid <= beat_fill;
      end else begin
        pred_tvalid <= pred_tvalid | beat_fill;
      end
      if (beat_fill) begin
        pred_tuser <= {busy_user, beat_count[3:0]};
        pred_tlast <= beat_count[3:0] == 4'd15;
      end
    end
  end

endmodule
