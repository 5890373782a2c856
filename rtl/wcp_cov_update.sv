// ------------------------------------------------------------------
// wcp_cov_update.sv  Covariance update engine
// ------------------------------------------------------------------
module wcp_cov_update (
  input  logic         clk,
  input  logic         core_rst,

  input  logic         gate_open,
  input  logic         scan_en,
  input  logic         start,
  input  logic [1:0]   start_user,
  input  logic [2:0]   start_k,
  input  logic [2:0]   start_newest,
  input  logic [2:0]   start_depth,
  input  logic         start_cov_valid,
  output logic         reads_done,
  output logic         done,
  output logic         hr_re_a,
  output logic [2:0]   hr_slot_a,
  output logic         hr_re_b,
  output logic [2:0]   hr_slot_b,
  output logic [1:0]   hr_user,
  output logic [3:0]   hr_group,
  input  logic         hr_gnt,
  input  logic         hr_rvalid,
  input  logic [127:0] hr_rdata_a,
  input  logic [127:0] hr_rdata_b,
  output logic         cs_ce,
  output logic         cs_we,
  output logic [7:0]   cs_addr,
  output logic [127:0] cs_wdata_re,
  output logic [127:0] cs_wdata_im,
  input  logic [127:0] cs_rdata_re,
  input  logic [127:0] cs_rdata_im
);

  // Token kinds: a pair of words, one word of a diagonal block, and the
  // first and second single reads of a pair that shares one macro
  localparam logic [1:0] KIND_PAIR   = 2'd0;
  localparam logic [1:0] KIND_DIAG   = 2'd1;
  localparam logic [1:0] KIND_FIRST  = 2'd2;
  localparam logic [1:0] KIND_SECOND = 2'd3;

  localparam logic [2:0] TOKEN_SLOTS = 3'd4;
  localparam logic [3:0] READ_STEP   = 4'd0;
  localparam logic [3:0] WRITE_STEP  = 4'd10;
  localparam logic [5:0] LAST_ROW    = 6'd59;

  function automatic logic [5:0] block_ages(input logic [3:0] block);
    case (block)
      4'd0:    return {3'd0, 3'd0};
      4'd1:    return {3'd0, 3'd1};
      4'd2:    return {3'd0, 3'd2};
      4'd3:    return {3'd0, 3'd3};
      4'd4:    return {3'd0, 3'd4};
      4'd5:    return {3'd1, 3'd1};
      4'd6:    return {3'd1, 3'd2};
      4'd7:    return {3'd1, 3'd3};
      4'd8:    return {3'd1, 3'd4};
      4'd9:    return {3'd2, 3'd2};
      4'd10:   return {3'd2, 3'd3};
      4'd11:   return {3'd2, 3'd4};
      4'd12:   return {3'd3, 3'd3};
      4'd13:   return {3'd3, 3'd4};
      default: return {3'd4, 3'd4};
    endcase
  endfunction

  function automatic logic [2:0] age_slot(input logic [2:0] newest, input logic [2:0] age);
    if (newest >= age) begin
      return newest - age;
    end
    return newest + 3'd6 - age;
  endfunction

  // ----------------------------------------------------------------
  // Clock gate
  // ----------------------------------------------------------------
  logic gclk;
  logic busy;
  logic done_q;
  logic reads_done_q;
  logic gate_enable;

  assign gate_enable = start | busy | done_q | reads_done_q;

  wcp_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .force_open (gate_open),
    .scan_en    (scan_en),
    .gclk       (gclk)
  );

  // ----------------------------------------------------------------
  // Start
  // ----------------------------------------------------------------
  logic       accept;
  logic       last_write;
  logic [1:0] user_q;
  logic [2:0] k_q;
  logic [2:0] newest_q;
  logic [2:0] depth_q;
  logic       cov_valid_q;

  assign accept = start & ~busy;

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      busy <= 1'b0;
    end else if (accept) begin
      busy <= 1'b1;
    end else if (last_write) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (accept) begin
      user_q      <= start_user;
      k_q         <= start_k;
      newest_q    <= start_newest;
      depth_q     <= start_depth;
      cov_valid_q <= start_cov_valid;
    end
  end

  // ----------------------------------------------------------------
  // Read position
  // ----------------------------------------------------------------
  logic       pos_valid;
  logic [3:0] pos_block;
  logic [1:0] pos_row;
  logic [3:0] pos_group;
  logic       pos_half;
  logic [2:0] age_a;
  logic [2:0] age_b;
  logic       pos_zero;
  logic       pos_diag;
  logic       pos_split;
  logic       pos_row_end;
  logic       pos_last;
  logic       request_take;

  assign {age_a, age_b} = block_ages(pos_block);
  assign pos_zero       = age_b >= depth_q;
  assign pos_diag       = age_a == age_b;
  assign pos_split      = ~pos_zero & ~pos_diag & (age_a[0] == age_b[0]);
  assign pos_row_end    = pos_zero | (pos_group == 4'd15);
  assign pos_last       = ~(pos_split & ~pos_half) & pos_row_end & (pos_row == 2'd3) & (pos_block == 4'd14);

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      pos_valid <= 1'b0;
    end else if (accept) begin
      pos_valid <= 1'b1;
    end else if (request_take & pos_last) begin
      pos_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (accept) begin
      pos_block <= 4'd0;
      pos_row   <= 2'd0;
      pos_group <= 4'd0;
      pos_half  <= 1'b0;
    end else if (request_take & pos_valid) begin
      if (pos_split & ~pos_half) begin
        pos_half <= 1'b1;
      end else begin
        pos_half <= 1'b0;
        if (pos_row_end) begin
          pos_group <= 4'd0;
          pos_row   <= pos_row + 2'd1;
          if (pos_row == 2'd3) begin
            pos_block <= pos_block + 4'd1;
          end
        end else begin
          pos_group <= pos_group + 4'd1;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // History request
  // ----------------------------------------------------------------
  // The request is held in registers until it is granted. A row of a
  // block whose older age is beyond the depth reads nothing and goes
  // to the write-back as a zero row.
  logic       rq_valid;
  logic       rq_zero;
  logic       rq_re_a;
  logic       rq_re_b;
  logic [2:0] rq_slot_a;
  logic [2:0] rq_slot_b;
  logic [3:0] rq_group;
  logic [1:0] rq_kind;
  logic [1:0] rq_beam;
  logic       rq_first;
  logic       rq_last;
  logic       rq_final;
  logic       token_space;
  logic       read_fire;
  logic       zero_fire;
  logic       pipe_empty;
  logic       wb_busy;

  assign hr_re_a   = rq_re_a & token_space;
  assign hr_re_b   = rq_re_b & token_space;
  assign hr_slot_a = rq_slot_a;
  assign hr_slot_b = rq_slot_b;
  assign hr_user   = user_q;
  assign hr_group  = rq_group;

  assign read_fire    = (hr_re_a | hr_re_b) & hr_gnt;
  assign zero_fire    = rq_zero & pipe_empty & ~wb_busy;
  assign request_take = read_fire | zero_fire | ~rq_valid;

  always_ff @(posedge gclk) begin
    if (core_rst | accept) begin
      rq_valid <= 1'b0;
      rq_zero  <= 1'b0;
      rq_re_a  <= 1'b0;
      rq_re_b  <= 1'b0;
    end else if (request_take) begin
      rq_valid <= pos_valid;
      rq_zero  <= pos_valid & pos_zero;
      rq_re_a  <= pos_valid & ~pos_zero & ~(pos_split & pos_half);
      rq_re_b  <= pos_valid & ~pos_zero & ~pos_diag & ~(pos_split & ~pos_half);
    end
  end

  always_ff @(posedge gclk) begin
    if (request_take) begin
      rq_slot_a <= age_slot(newest_q, age_a);
      rq_slot_b <= age_slot(newest_q, age_b);
      rq_group  <= pos_group;
      rq_beam   <= pos_row;
      rq_first  <= pos_group == 4'd0;
      rq_last   <= pos_group == 4'd15;
      rq_final  <= pos_diag & (age_a == depth_q - 3'd1) & (pos_row == 2'd3) & (pos_group == 4'd15);
      if (pos_diag) begin
        rq_kind <= KIND_DIAG;
      end else if (pos_split) begin
        rq_kind <= pos_half ? KIND_SECOND : KIND_FIRST;
      end else begin
        rq_kind <= KIND_PAIR;
      end
    end
  end

  // ----------------------------------------------------------------
  // Tokens of granted reads
  // ----------------------------------------------------------------
  // Each grant leaves a token that meets its data at hr_rvalid, so a
  // withheld grant only leaves a bubble in the pipeline.
  logic [5:0] token_mem [4];
  logic [1:0] token_write;
  logic [1:0] token_read;
  logic [2:0] token_count;
  logic [5:0] head;
  logic [1:0] head_kind;
  logic [1:0] head_beam;
  logic       head_first;
  logic       head_last;

  assign token_space = token_count != TOKEN_SLOTS;
  assign head        = token_mem[token_read];
  assign head_kind   = head[5:4];
  assign head_beam   = head[3:2];
  assign head_first  = head[1];
  assign head_last   = head[0];

  always_ff @(posedge gclk) begin
    if (read_fire) begin
      token_mem[token_write] <= {rq_kind, rq_beam, rq_first, rq_last};
    end
  end

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      token_write <= 2'd0;
      token_read  <= 2'd0;
      token_count <= 3'd0;
    end else begin
      if (read_fire) begin
        token_write <= token_write + 2'd1;
      end
      if (hr_rvalid) begin
        token_read <= token_read + 2'd1;
      end
      if (read_fire & ~hr_rvalid) begin
        token_count <= token_count + 3'd1;
      end else if (~read_fire & hr_rvalid) begin
        token_count <= token_count - 3'd1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Operands
  // ----------------------------------------------------------------
  logic [31:0]  beam_word;
  logic [31:0]  held_x;
  logic         op_load;
  logic         op_valid;
  logic         op_first;
  logic         op_last;
  logic [31:0]  op_x;
  logic [127:0] op_y;

  assign beam_word = hr_rdata_a[32 * head_beam +: 32];
  assign op_load   = hr_rvalid & (head_kind != KIND_FIRST);

  always_ff @(posedge gclk) begin
    if (hr_rvalid & (head_kind == KIND_FIRST)) begin
      held_x <= beam_word;
    end
  end

  always_ff @(posedge gclk) begin
    if (op_load) begin
      op_x     <= (head_kind == KIND_SECOND) ? held_x : beam_word;
      op_y     <= (head_kind == KIND_DIAG) ? hr_rdata_a : hr_rdata_b;
      op_first <= head_first;
      op_last  <= head_last;
    end
  end

  // ----------------------------------------------------------------
  // Multipliers
  // ----------------------------------------------------------------
  logic               mul1_valid;
  logic               mul1_first;
  logic               mul1_last;
  logic               mul2_valid;
  logic               mul2_first;
  logic               mul2_last;
  logic signed [32:0] product_re [4];
  logic signed [32:0] product_im [4];

  for (genvar j = 0; j < 4; j++) begin : g_mac
    wcp_cmac16 u_cmac (
      .clk  (gclk),
      .a_re (op_x[15:0]),
      .a_im (op_x[31:16]),
      .b_re (op_y[32 * j +: 16]),
      .b_im (op_y[32 * j + 16 +: 16]),
      .p_re (product_re[j]),
      .p_im (product_im[j])
    );
  end

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      op_valid   <= 1'b0;
      mul1_valid <= 1'b0;
      mul2_valid <= 1'b0;
    end else begin
      op_valid   <= op_load;
      mul1_valid <= op_valid;
      mul2_valid <= mul1_valid;
    end
  end

  always_ff @(posedge gclk) begin
    mul1_first <= op_first;
    mul1_last  <= op_last;
    mul2_first <= mul1_first;
    mul2_last  <= mul1_last;
  end

  // ----------------------------------------------------------------
  // Group accumulators
  // ----------------------------------------------------------------
  logic               acc_done;
  logic signed [39:0] acc_re [4];
  logic signed [39:0] acc_im [4];

  for (genvar j = 0; j < 4; j++) begin : g_acc
    always_ff @(posedge gclk) begin
      if (mul2_valid) begin
        acc_re[j] <= (mul2_first ? 40'sd0 : acc_re[j]) + 40'(product_re[j]);
        acc_im[j] <= (mul2_first ? 40'sd0 : acc_im[j]) + 40'(product_im[j]);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= mul2_valid & mul2_last;
    end
  end

  assign pipe_empty = (token_count == 3'd0) & ~op_valid & ~mul1_valid & ~mul2_valid & ~acc_done;

  // ----------------------------------------------------------------
  // Row capture
  // ----------------------------------------------------------------
  // The finished row is copied out so that the accumulators can start
  // the next row at once. A data row arrives at least 16 cycles after
  // the previous one, which is longer than the write-back.
  logic               capture;
  logic signed [39:0] sum_re [4];
  logic signed [39:0] sum_im [4];

  assign capture = acc_done | zero_fire;

  for (genvar j = 0; j < 4; j++) begin : g_sum
    always_ff @(posedge gclk) begin
      if (capture) begin
        sum_re[j] <= acc_done ? acc_re[j] : 40'sd0;
        sum_im[j] <= acc_done ? acc_im[j] : 40'sd0;
      end
    end
  end

  // ----------------------------------------------------------------
  // Write-back sequence
  // ----------------------------------------------------------------
  logic [3:0] wb_step;
  logic [5:0] wb_row;
  logic [1:0] wb_column;
  logic       wb_shift;

  assign last_write = wb_busy & (wb_step == WRITE_STEP) & (wb_row == LAST_ROW);
  assign wb_column  = wb_step[1:0] - 2'd3;
  assign wb_shift   = wb_busy & (wb_step >= 4'd6) & (wb_step <= 4'd9);

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      wb_busy <= 1'b0;
    end else if (capture) begin
      wb_busy <= 1'b1;
    end else if (wb_step == WRITE_STEP) begin
      wb_busy <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (capture) begin
      wb_step <= 4'd0;
    end else if (wb_busy) begin
      wb_step <= wb_step + 4'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (accept) begin
      wb_row <= 6'd0;
    end else if (wb_busy & (wb_step == WRITE_STEP)) begin
      wb_row <= wb_row + 6'd1;
    end
  end

  // ----------------------------------------------------------------
  // Blend lanes
  // ----------------------------------------------------------------
  logic signed [31:0] old_re;
  logic signed [31:0] old_im;
  logic signed [31:0] new_re;
  logic signed [31:0] new_im;

  assign old_re = cov_valid_q ? cs_rdata_re[32 * wb_column +: 32] : 32'sd0;
  assign old_im = cov_valid_q ? cs_rdata_im[32 * wb_column +: 32] : 32'sd0;

  wcp_cov_update_blend u_blend_re (
    .clk       (gclk),
    .k         (k_q),
    .group_sum (sum_re[wb_column]),
    .r_old     (old_re),
    .r_new     (new_re)
  );

  wcp_cov_update_blend u_blend_im (
    .clk       (gclk),
    .k         (k_q),
    .group_sum (sum_im[wb_column]),
    .r_old     (old_im),
    .r_new     (new_im)
  );

  always_ff @(posedge gclk) begin
    if (wb_shift) begin
      cs_wdata_re <= {new_re, cs_wdata_re[127:32]};
      cs_wdata_im <= {new_im, cs_wdata_im[127:32]};
    end
  end

  // ----------------------------------------------------------------
  // Covariance store port
  // ----------------------------------------------------------------
  assign cs_ce   = wb_busy & (((wb_step == READ_STEP) & cov_valid_q) | (wb_step == WRITE_STEP));
  assign cs_we   = wb_busy & (wb_step == WRITE_STEP);
  assign cs_addr = {6'd0, user_q} * 8'd60 + {2'd0, wb_row};

  // ----------------------------------------------------------------
  // Completion
  // ----------------------------------------------------------------
  always_ff @(posedge gclk) begin
    if (core_rst) begin
      done_q       <= 1'b0;
      reads_done_q <= 1'b0;
    end else begin
      done_q       <= last_write;
      reads_done_q <= (read_fire & rq_final) | (accept & (start_depth == 3'd0));
    end
  end

  assign done       = done_q;
  assign reads_done = reads_done_q;

endmodule
