// ------------------------------------------------------------------
// wcp_solver.sv  Wiener weight solver of one user
// ------------------------------------------------------------------
module wcp_solver (
  input  logic         clk,
  input  logic         core_rst,

  input  logic         gate_open,
  input  logic         scan_en,
  input  logic         start,
  input  logic [1:0]   start_user,
  input  logic [15:0]  start_load,
  output logic         done,
  output logic         pivot_clamped,
  output logic         weight_saturated,
  output logic         cs_ce,
  output logic [7:0]   cs_addr,
  input  logic [127:0] cs_rdata_re,
  input  logic [127:0] cs_rdata_im,
  output logic         ws_req,
  output logic [1:0]   ws_user,
  output logic [2:0]   ws_word,
  output logic [255:0] ws_wdata,
  input  logic         ws_gnt,
  output logic         ws_commit,
  output logic [3:0]   ws_shift
);

  // ----------------------------------------------------------------
  // Codes
  // ----------------------------------------------------------------
  localparam logic [3:0] S_IDLE   = 4'd0;
  localparam logic [3:0] S_SCAN   = 4'd1;
  localparam logic [3:0] S_EXP    = 4'd2;
  localparam logic [3:0] S_SOLVE  = 4'd3;
  localparam logic [3:0] S_DRAIN  = 4'd4;
  localparam logic [3:0] S_QREAD  = 4'd5;
  localparam logic [3:0] S_QWAIT  = 4'd6;
  localparam logic [3:0] S_QREQ   = 4'd7;
  localparam logic [3:0] S_COMMIT = 4'd8;
  localparam logic [3:0] S_DONE   = 4'd9;

  // Slot kinds
  localparam logic [1:0] KIND_INIT  = 2'd0;
  localparam logic [1:0] KIND_MAC   = 2'd1;
  localparam logic [1:0] KIND_FILL  = 2'd2;
  localparam logic [1:0] KIND_PIVOT = 2'd3;

  // Jobs of the factor pass
  localparam logic [1:0] JOB_PIVOT   = 2'd0;
  localparam logic [1:0] JOB_COLUMN  = 2'd1;
  localparam logic [1:0] JOB_FORWARD = 2'd2;

  // Jobs of the back pass
  localparam logic [1:0] JOB_FILL = 2'd0;
  localparam logic [1:0] JOB_BACK = 2'd1;

  // Destinations of a finished sum
  localparam logic [1:0] OUT_RSQRT  = 2'd0;
  localparam logic [1:0] OUT_FACTOR = 2'd1;
  localparam logic [1:0] OUT_WEIGHT = 2'd2;

  // Scratch map
  localparam logic [7:0] Y_BASE     = 8'd136;
  localparam logic [7:0] NO_ADDRESS = 8'd255;

  localparam int SLOT_W = 37;

  // ----------------------------------------------------------------
  // Clock gate
  // ----------------------------------------------------------------
  logic [3:0] state;
  logic       active;
  logic       gclk;

  assign active = state != S_IDLE;

  wcp_clock_gate u_gate (
    .clk        (clk),
    .enable     (start | active),
    .force_open (gate_open),
    .scan_en    (scan_en),
    .gclk       (gclk)
  );

  // ----------------------------------------------------------------
  // Start
  // ----------------------------------------------------------------
  logic        accept;
  logic [1:0]  user_q;
  logic [15:0] load_q;
  logic [7:0]  base_q;
  logic [3:0]  ew_q;
  logic [2:0]  load_pair;
  logic [17:0] back_scale;

  assign accept = start & ~active;

  // floor(log2(load)) / 2 is the index of the top nonzero bit pair
  always_comb begin
    load_pair = 3'd0;
    for (int n = 1; n < 8; n++) begin
      if (|start_load[2*n+:2]) begin
        load_pair = 3'(n);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (accept) begin
      user_q <= start_user;
      load_q <= start_load;
      base_q <= {start_user, 6'd0} - {4'd0, start_user, 2'd0};
      ew_q   <= 4'd9 - {1'b0, load_pair};
    end
  end

  assign back_scale = 18'd1 << (5'd16 - {1'b0, ew_q});

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------
  logic [5:0] scan_count;
  logic [1:0] wait_count;
  logic [3:0] drain_count;
  logic [2:0] quant_lane;
  logic [2:0] quant_word;
  logic [3:0] quant_pipe;
  logic       gen_active;
  logic [1:0] fifo_count;

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      state <= S_IDLE;
    end else begin
      case (state)
        S_IDLE: begin
          if (start) begin
            state <= S_SCAN;
          end
        end
        S_SCAN: begin
          if (scan_count == 6'd59) begin
            state <= S_EXP;
          end
        end
        S_EXP: begin
          if (wait_count == 2'd3) begin
            state <= S_SOLVE;
          end
        end
        S_SOLVE: begin
          if (~gen_active & (fifo_count == 2'd0)) begin
            state <= S_DRAIN;
          end
        end
        S_DRAIN: begin
          if (drain_count == 4'd15) begin
            state <= S_QREAD;
          end
        end
        S_QREAD: begin
          if (quant_lane == 3'd7) begin
            state <= S_QWAIT;
          end
        end
        S_QWAIT: begin
          if (quant_pipe == 4'd0) begin
            state <= S_QREQ;
          end
        end
        S_QREQ: begin
          if (ws_gnt) begin
            state <= (quant_word == 3'd7) ? S_COMMIT : S_QREAD;
          end
        end
        S_COMMIT: begin
          state <= S_DONE;
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    scan_count  <= (state == S_SCAN) ? scan_count + 6'd1 : 6'd0;
    wait_count  <= (state == S_EXP) ? wait_count + 2'd1 : 2'd0;
    drain_count <= (state == S_DRAIN) ? drain_count + 4'd1 : 4'd0;
    quant_lane  <= (state == S_QREAD) ? quant_lane + 3'd1 : 3'd0;
  end

  always_ff @(posedge gclk) begin
    if (accept) begin
      quant_word <= 3'd0;
    end else if ((state == S_QREQ) & ws_gnt) begin
      quant_word <= quant_word + 3'd1;
    end
  end

  assign done      = state == S_DONE;
  assign ws_req    = state == S_QREQ;
  assign ws_commit = state == S_COMMIT;
  assign ws_user   = user_q;
  assign ws_word   = quant_word;

  // ----------------------------------------------------------------
  // Block exponent
  // ----------------------------------------------------------------
  logic        scan_read;
  logic [2:0]  scan_pipe;
  logic [31:0] word_or;
  logic [31:0] magnitude_or;
  logic [5:0]  magnitude_bits;
  logic        norm_right;
  logic [4:0]  norm_amount;

  assign scan_read = state == S_SCAN;

  function automatic logic [31:0] magnitude32(input logic [31:0] value);
    return value[31] ? (~value + 32'd1) : value;
  endfunction

  always_comb begin
    word_or = 32'd0;
    for (int n = 0; n < 4; n++) begin
      word_or = word_or | magnitude32(cs_rdata_re[32*n+:32]) | magnitude32(cs_rdata_im[32*n+:32]);
    end
  end

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      scan_pipe <= 3'd0;
    end else begin
      scan_pipe <= {scan_pipe[1:0], scan_read};
    end
  end

  always_ff @(posedge gclk) begin
    if (accept) begin
      magnitude_or <= 32'd0;
    end else if (scan_pipe[2]) begin
      magnitude_or <= magnitude_or | word_or;
    end
  end

  always_comb begin
    magnitude_bits = 6'd0;
    for (int n = 0; n < 32; n++) begin
      if (magnitude_or[n]) begin
        magnitude_bits = 6'(n + 1);
      end
    end
  end

  // A positive exponent e is applied as a shift by e - 1 here and a
  // rounding shift by one in the next stage.
  always_ff @(posedge gclk) begin
    if ((state == S_EXP) & (wait_count == 2'd3)) begin
      norm_right  <= magnitude_bits > 6'd16;
      norm_amount <= (magnitude_bits > 6'd16) ? 5'(magnitude_bits - 6'd17) : 5'(6'd16 - magnitude_bits);
    end
  end

  // ----------------------------------------------------------------
  // Slot generator
  // ----------------------------------------------------------------
  // The factor pass takes column j as its pivot sum, the sums of rows
  // j+1 to 15 and the forward sums of row j for the four columns of B,
  // so that all three share the cached row j. The back pass takes row
  // i from 15 down to 0, caching column i of L first.
  logic       gen_back;
  logic [3:0] gen_j;
  logic [1:0] gen_job;
  logic [3:0] gen_row;
  logic       gen_init;
  logic [3:0] gen_k;
  logic       gen_push;

  function automatic logic [7:0] triangle(input logic [3:0] n);
    logic [7:0] wide;
    wide = {4'd0, n};
    return 8'((wide * (wide + 8'd1)) >> 1);
  endfunction

  function automatic logic [3:0] diagonal_block(input logic [1:0] group);
    case (group)
      2'd0:    return 4'd5;
      2'd1:    return 4'd9;
      2'd2:    return 4'd12;
      default: return 4'd14;
    endcase
  endfunction

  logic [7:0] tri_j;
  logic [7:0] tri_row;
  logic [7:0] tri_k;
  logic [3:0] pair_block;
  logic [7:0] pair_y;
  logic [7:0] step_y;

  assign tri_j      = triangle(gen_j);
  assign tri_row    = triangle(gen_row);
  assign tri_k      = triangle(gen_k);
  assign pair_block = diagonal_block(gen_j[3:2]) + {2'd0, gen_row[3:2]} - {2'd0, gen_j[3:2]};
  assign pair_y     = Y_BASE + {2'd0, gen_j, gen_row[1:0]};
  assign step_y     = Y_BASE + {2'd0, gen_k, gen_row[1:0]};

  logic       g_fac;
  logic [7:0] g_addr;
  logic [1:0] g_kind;
  logic [3:0] g_cidx;
  logic       g_yconj;
  logic       g_yback;
  logic [1:0] g_entry;
  logic       g_diag;
  logic       g_xconj;
  logic       g_last;
  logic       g_needm;
  logic [1:0] g_out;
  logic [7:0] g_dest;
  logic [5:0] g_cov;

  always_comb begin
    g_fac   = 1'b1;
    g_addr  = 8'd0;
    g_kind  = KIND_MAC;
    g_cidx  = gen_k;
    g_yconj = 1'b1;
    g_yback = 1'b0;
    g_entry = gen_j[1:0];
    g_diag  = 1'b0;
    g_xconj = 1'b1;
    g_last  = 1'b0;
    g_needm = 1'b0;
    g_out   = OUT_FACTOR;
    g_dest  = NO_ADDRESS;
    g_cov   = 6'd0;
    if (~gen_back) begin
      g_fac   = ~gen_init;
      g_last  = gen_init ? (gen_j == 4'd0) : (gen_k == gen_j - 4'd1);
      g_needm = gen_job != JOB_PIVOT;
      case (gen_job)
        JOB_PIVOT: begin
          g_kind  = gen_init ? KIND_INIT : KIND_PIVOT;
          g_diag  = 1'b1;
          g_xconj = 1'b0;
          g_out   = OUT_RSQRT;
          g_cov   = {diagonal_block(gen_j[3:2]), gen_j[1:0]};
          g_addr  = gen_init ? base_q + {2'd0, g_cov} : tri_j + {4'd0, gen_k};
        end
        JOB_COLUMN: begin
          g_kind  = gen_init ? KIND_INIT : KIND_MAC;
          g_entry = gen_row[1:0];
          g_dest  = tri_row + {4'd0, gen_j};
          g_cov   = {pair_block, gen_j[1:0]};
          g_addr  = gen_init ? base_q + {2'd0, g_cov} : tri_row + {4'd0, gen_k};
        end
        default: begin
          g_kind  = gen_init ? KIND_INIT : KIND_MAC;
          g_yconj = 1'b0;
          g_dest  = pair_y;
          g_cov   = {1'b0, {1'b0, gen_j[3:2]} + 3'd1, gen_row[1:0]};
          g_addr  = gen_init ? base_q + {2'd0, g_cov} : step_y;
        end
      endcase
      if (gen_init) begin
        g_yconj = 1'b0;
      end
    end else begin
      g_cidx = gen_k - 4'd1;
      if (gen_job == JOB_FILL) begin
        g_kind = KIND_FILL;
        g_addr = tri_k + {4'd0, gen_j};
      end else begin
        g_kind  = gen_init ? KIND_INIT : KIND_MAC;
        g_yconj = ~gen_init;
        g_yback = 1'b1;
        g_last  = gen_init ? (gen_j == 4'd15) : (gen_k == gen_j + 4'd1);
        g_out   = OUT_WEIGHT;
        g_dest  = pair_y;
        g_addr  = gen_init ? pair_y : step_y;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      gen_active <= 1'b0;
    end else if ((state == S_EXP) & (wait_count == 2'd3)) begin
      gen_active <= 1'b1;
    end else if (gen_push & gen_back & (gen_job == JOB_BACK) & g_last & (gen_row[1:0] == 2'd3) & (gen_j == 4'd0)) begin
      gen_active <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if ((state == S_EXP) & (wait_count == 2'd3)) begin
      gen_back <= 1'b0;
      gen_j    <= 4'd0;
      gen_job  <= JOB_PIVOT;
      gen_row  <= 4'd0;
      gen_init <= 1'b1;
      gen_k    <= 4'd0;
    end else if (gen_push) begin
      if (~gen_back) begin
        if (~g_last) begin
          gen_init <= 1'b0;
          gen_k    <= gen_init ? 4'd0 : gen_k + 4'd1;
        end else begin
          gen_init <= 1'b1;
          gen_k    <= 4'd0;
          case (gen_job)
            JOB_PIVOT: begin
              gen_job <= (gen_j == 4'd15) ? JOB_FORWARD : JOB_COLUMN;
              gen_row <= (gen_j == 4'd15) ? 4'd0 : gen_j + 4'd1;
            end
            JOB_COLUMN: begin
              gen_job <= (gen_row == 4'd15) ? JOB_FORWARD : JOB_COLUMN;
              gen_row <= (gen_row == 4'd15) ? 4'd0 : gen_row + 4'd1;
            end
            default: begin
              if (gen_row[1:0] != 2'd3) begin
                gen_row <= gen_row + 4'd1;
              end else if (gen_j != 4'd15) begin
                gen_j   <= gen_j + 4'd1;
                gen_job <= JOB_PIVOT;
                gen_row <= 4'd0;
              end else begin
                gen_back <= 1'b1;
                gen_job  <= JOB_BACK;
                gen_row  <= 4'd0;
              end
            end
          endcase
        end
      end else if (gen_job == JOB_FILL) begin
        if (gen_k == 4'd15) begin
          gen_job  <= JOB_BACK;
          gen_row  <= 4'd0;
          gen_init <= 1'b1;
        end else begin
          gen_k <= gen_k + 4'd1;
        end
      end else if (~g_last) begin
        gen_init <= 1'b0;
        gen_k    <= gen_init ? 4'd15 : gen_k - 4'd1;
      end else if (gen_row[1:0] != 2'd3) begin
        gen_row  <= gen_row + 4'd1;
        gen_init <= 1'b1;
      end else begin
        gen_j    <= gen_j - 4'd1;
        gen_job  <= JOB_FILL;
        gen_k    <= gen_j;
        gen_init <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------
  // Slot queue
  // ----------------------------------------------------------------
  // Two entries decouple the generator from the issue checks, so that
  // neither path carries the other's logic and a stall costs no slot.
  logic [SLOT_W-1:0] slot_next;
  logic [SLOT_W-1:0] fifo_mem [0:1];
  logic              fifo_write;
  logic              fifo_read;
  logic              issue;

  assign slot_next = {g_fac, g_addr, g_kind, g_cidx, g_yconj, g_yback, g_entry, g_diag,
                      g_xconj, g_last, g_needm, g_out, g_dest, gen_j};
  assign gen_push  = gen_active & (fifo_count != 2'd2);

  always_ff @(posedge gclk) begin
    if (gen_push) begin
      fifo_mem[fifo_write] <= slot_next;
    end
  end

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      fifo_write <= 1'b0;
      fifo_read  <= 1'b0;
      fifo_count <= 2'd0;
    end else begin
      fifo_write <= fifo_write ^ gen_push;
      fifo_read  <= fifo_read ^ issue;
      fifo_count <= fifo_count + {1'b0, gen_push} - {1'b0, issue};
    end
  end

  logic       h_fac;
  logic [7:0] h_addr;
  logic [1:0] h_kind;
  logic [3:0] h_cidx;
  logic       h_yconj;
  logic       h_yback;
  logic [1:0] h_entry;
  logic       h_diag;
  logic       h_xconj;
  logic       h_last;
  logic       h_needm;
  logic [1:0] h_out;
  logic [7:0] h_dest;
  logic [3:0] h_pivot;

  assign {h_fac, h_addr, h_kind, h_cidx, h_yconj, h_yback, h_entry, h_diag,
          h_xconj, h_last, h_needm, h_out, h_dest, h_pivot} = fifo_mem[fifo_read];

  // ----------------------------------------------------------------
  // Issue
  // ----------------------------------------------------------------
  // Each finished sum is written back 16 cycles after its last slot.
  // A read of a word still on its way stalls, and so does a read in the
  // cycle of a write. The last slot of a sum that needs the column's
  // reciprocal square root waits until the root is due in time. The
  // complex MAC takes a product every second cycle, so a slot that uses
  // it never follows another one directly. Sums therefore never end in
  // adjacent cycles, and one narrowing path handles the real and then
  // the imaginary part of each.
  //
  // The MAC's multipliers also scale each finished sum, loaded at stage
  // 12, and form the three products of a reciprocal square root, loaded
  // at stages 10, 13 and 16 of its pivot sum. A MAC slot that would load
  // the operand registers in the cycle of such a load, or in the cycle
  // before it, waits.
  logic       jb_v    [1:16];
  logic [1:0] jb_out  [1:16];
  logic [7:0] jb_dest [1:16];
  logic [3:0] jb_pivot[1:16];
  logic       hazard;
  logic       fac_write;
  logic       root_wait;
  logic       mac_slot;
  logic       mac_busy;
  logic       mac_held;
  logic [3:0] root_count;

  always_comb begin
    hazard = 1'b0;
    for (int n = 1; n < 17; n++) begin
      hazard = hazard | (jb_v[n] & (jb_dest[n] == h_addr));
    end
  end

  assign fac_write  = jb_v[16] & (jb_out[16] != OUT_RSQRT);
  assign root_wait  = h_last & h_needm & (root_count != 4'd0);
  assign mac_slot   = h_kind != KIND_FILL;
  assign mac_held   = (jb_v[7] & (jb_out[7] != OUT_RSQRT)) | (jb_v[8] & (jb_out[8] != OUT_RSQRT))
                    | (jb_v[5] & (jb_out[5] == OUT_RSQRT)) | (jb_v[6] & (jb_out[6] == OUT_RSQRT))
                    | (jb_v[8] & (jb_out[8] == OUT_RSQRT)) | (jb_v[9] & (jb_out[9] == OUT_RSQRT))
                    | (jb_v[11] & (jb_out[11] == OUT_RSQRT)) | (jb_v[12] & (jb_out[12] == OUT_RSQRT));
  assign issue      = (fifo_count != 2'd0) & ~root_wait & ~(mac_slot & (mac_busy | mac_held))
                    & ~(h_fac & (fac_write | hazard));

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      mac_busy <= 1'b0;
    end else begin
      mac_busy <= issue & mac_slot;
    end
  end

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      root_count <= 4'd0;
    end else if (issue & h_last & (h_out == OUT_RSQRT)) begin
      root_count <= 4'd9;
    end else if (root_count != 4'd0) begin
      root_count <= root_count - 4'd1;
    end
  end

  // ----------------------------------------------------------------
  // Memory ports
  // ----------------------------------------------------------------
  logic        quant_read;
  logic [7:0]  quant_addr;
  logic        fac_ce;
  logic        fac_we;
  logic [7:0]  fac_addr;
  logic [63:0] fac_wdata;
  logic [63:0] fac_rdata;
  logic [17:0] wr_re;
  logic [17:0] wr_im;

  assign quant_read = state == S_QREAD;
  assign quant_addr = Y_BASE + {2'd0, quant_word, quant_lane};

  assign fac_ce    = fac_write | (issue & h_fac) | quant_read;
  assign fac_we    = fac_write;
  assign fac_addr  = fac_write ? jb_dest[16] : (quant_read ? quant_addr : h_addr);
  assign fac_wdata = {28'd0, wr_im, wr_re};

  assign cs_ce   = scan_read | (issue & ~h_fac);
  assign cs_addr = scan_read ? base_q + {2'd0, scan_count} : h_addr;

  wcp_sram_256x64 fac (
    .clk   (gclk),
    .ce    (fac_ce),
    .we    (fac_we),
    .addr  (fac_addr),
    .wdata (fac_wdata),
    .rdata (fac_rdata)
  );

  // ----------------------------------------------------------------
  // Slot and sum pipelines
  // ----------------------------------------------------------------
  logic       sl_v     [1:4];
  logic       sl_fac   [1:4];
  logic [1:0] sl_kind  [1:4];
  logic [3:0] sl_cidx  [1:4];
  logic       sl_yconj [1:4];
  logic       sl_yback [1:4];
  logic [1:0] sl_entry [1:4];
  logic       sl_diag  [1:4];
  logic       sl_xconj [1:4];

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      for (int n = 1; n < 5; n++) begin
        sl_v[n] <= 1'b0;
      end
    end else begin
      sl_v[1] <= issue;
      for (int n = 2; n < 5; n++) begin
        sl_v[n] <= sl_v[n-1];
      end
    end
  end

  always_ff @(posedge gclk) begin
    sl_fac[1]   <= h_fac;
    sl_kind[1]  <= h_kind;
    sl_cidx[1]  <= h_cidx;
    sl_yconj[1] <= h_yconj;
    sl_yback[1] <= h_yback;
    sl_entry[1] <= h_entry;
    sl_diag[1]  <= h_diag;
    sl_xconj[1] <= h_xconj;
    for (int n = 2; n < 5; n++) begin
      sl_fac[n]   <= sl_fac[n-1];
      sl_kind[n]  <= sl_kind[n-1];
      sl_cidx[n]  <= sl_cidx[n-1];
      sl_yconj[n] <= sl_yconj[n-1];
      sl_yback[n] <= sl_yback[n-1];
      sl_entry[n] <= sl_entry[n-1];
      sl_diag[n]  <= sl_diag[n-1];
      sl_xconj[n] <= sl_xconj[n-1];
    end
  end

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      for (int n = 1; n < 17; n++) begin
        jb_v[n] <= 1'b0;
      end
    end else begin
      jb_v[1] <= issue & h_last;
      for (int n = 2; n < 17; n++) begin
        jb_v[n] <= jb_v[n-1];
      end
    end
  end

  always_ff @(posedge gclk) begin
    jb_out[1]   <= h_out;
    jb_dest[1]  <= h_dest;
    jb_pivot[1] <= h_pivot;
    for (int n = 2; n < 17; n++) begin
      jb_out[n]   <= jb_out[n-1];
      jb_dest[n]  <= jb_dest[n-1];
      jb_pivot[n] <= jb_pivot[n-1];
    end
  end

  // ----------------------------------------------------------------
  // Covariance entry to 18 bits
  // ----------------------------------------------------------------
  logic signed [31:0] cov_re;
  logic signed [31:0] cov_im;
  logic signed [17:0] cov_re_shifted;
  logic signed [17:0] cov_im_shifted;
  logic signed [17:0] cn_re;
  logic signed [17:0] cn_im;
  logic [35:0]        fac_q;

  assign cov_re         = cs_rdata_re[32*sl_entry[3]+:32];
  assign cov_im         = cs_rdata_im[32*sl_entry[3]+:32];
  assign cov_re_shifted = norm_right ? 18'(cov_re >>> norm_amount) : 18'(cov_re <<< norm_amount);
  assign cov_im_shifted = norm_right ? 18'(cov_im >>> norm_amount) : 18'(cov_im <<< norm_amount);

  always_ff @(posedge gclk) begin
    cn_re <= cov_re_shifted;
    cn_im <= cov_im_shifted;
    fac_q <= 36'(fac_rdata);
  end

  // The block exponent leaves every entry below 2^16 in magnitude, so
  // neither the rounding nor the diagonal load can leave 18 bits.
  logic signed [18:0] cn_re_half;
  logic signed [18:0] cn_im_half;
  logic signed [17:0] norm_re;
  logic signed [17:0] norm_im;
  logic signed [17:0] x_re;
  logic signed [17:0] x_im;

  assign cn_re_half = 19'(cn_re) + 19'sd1;
  assign cn_im_half = 19'(cn_im) + 19'sd1;
  assign norm_re    = norm_right ? 18'(cn_re_half >>> 1) : cn_re;
  assign norm_im    = norm_right ? 18'(cn_im_half >>> 1) : cn_im;

  always_comb begin
    if (sl_fac[4]) begin
      x_re = fac_q[17:0];
      x_im = fac_q[35:18];
    end else if (sl_diag[4]) begin
      x_re = norm_re + $signed({2'd0, load_q});
      x_im = 18'sd0;
    end else begin
      x_re = norm_re;
      x_im = sl_xconj[4] ? -norm_im : norm_im;
    end
  end

  // ----------------------------------------------------------------
  // Row cache
  // ----------------------------------------------------------------
  logic [35:0]        cache [0:14];
  logic [35:0]        cache_word;
  logic signed [17:0] y_re;
  logic signed [17:0] y_im;

  always_ff @(posedge gclk) begin
    for (int n = 0; n < 15; n++) begin
      if (sl_v[4] & ((sl_kind[4] == KIND_FILL) | (sl_kind[4] == KIND_PIVOT)) & (sl_cidx[4] == 4'(n))) begin
        cache[n] <= {x_im, x_re};
      end
    end
  end

  always_comb begin
    cache_word = 36'd0;
    for (int n = 0; n < 15; n++) begin
      if (sl_cidx[4] == 4'(n)) begin
        cache_word = cache[n];
      end
    end
  end

  always_comb begin
    case (sl_kind[4])
      KIND_PIVOT: begin
        y_re = x_re;
        y_im = x_im;
      end
      KIND_INIT: begin
        y_re = sl_yback[4] ? back_scale : 18'sd65536;
        y_im = 18'sd0;
      end
      default: begin
        y_re = cache_word[17:0];
        y_im = cache_word[35:18];
      end
    endcase
  end

  // ----------------------------------------------------------------
  // Complex MAC
  // ----------------------------------------------------------------
  logic signed [39:0] acc_sum;
  logic               direct_load;
  logic signed [17:0] direct_a_first;
  logic signed [17:0] direct_a_second;
  logic signed [17:0] direct_b;
  logic signed [35:0] product_first;
  logic signed [35:0] product_second;

  wcp_cmac18 u_cmac (
    .clk             (gclk),
    .rst             (core_rst),
    .in_valid        (sl_v[4] & (sl_kind[4] != KIND_FILL)),
    .in_first        (sl_kind[4] == KIND_INIT),
    .in_conj         (sl_yconj[4]),
    .x_re            (x_re),
    .x_im            (x_im),
    .y_re            (y_re),
    .y_im            (y_im),
    .sum             (acc_sum),
    .direct_load     (direct_load),
    .direct_a_first  (direct_a_first),
    .direct_a_second (direct_a_second),
    .direct_b        (direct_b),
    .product_first   (product_first),
    .product_second  (product_second)
  );

  // ----------------------------------------------------------------
  // Reciprocal square root
  // ----------------------------------------------------------------
  logic        rs_start;
  logic        rs_shift_valid;
  logic [4:0]  rs_shift;
  logic        rs_clamped;
  logic        rs_done;
  logic [16:0] rs_mantissa;
  logic        rs_mul_load;
  logic signed [17:0] rs_mul_a;
  logic signed [17:0] rs_mul_b;
  logic [3:0]  rs_pivot;
  logic [4:0]  shift_file [0:15];
  logic [16:0] root_file  [0:15];

  assign rs_start = jb_v[9] & (jb_out[9] == OUT_RSQRT);

  wcp_rsqrt u_rsqrt (
    .clk         (gclk),
    .rst         (core_rst),
    .start       (rs_start),
    .value       (acc_sum),
    .shift_valid (rs_shift_valid),
    .shift       (rs_shift),
    .clamped     (rs_clamped),
    .done        (rs_done),
    .mantissa    (rs_mantissa),
    .mul_load    (rs_mul_load),
    .mul_a       (rs_mul_a),
    .mul_b       (rs_mul_b),
    .mul_product (product_first)
  );

  always_ff @(posedge gclk) begin
    if (rs_start) begin
      rs_pivot <= jb_pivot[9];
    end
  end

  always_ff @(posedge gclk) begin
    if (rs_shift_valid) begin
      shift_file[rs_pivot] <= rs_shift;
    end
    if (rs_done) begin
      root_file[rs_pivot] <= rs_mantissa;
    end
  end

  // ----------------------------------------------------------------
  // Scale by the reciprocal pivot
  // ----------------------------------------------------------------
  // acc * 2^er_j / 2^16 is narrowed first (shift q + 1 = 16 - er_j),
  // then multiplied by the mantissa and narrowed again by 16. The real
  // part of a sum passes at stage 9 and its imaginary part at stage 10,
  // so the shift is fetched at stage 8 and held for both.
  logic [4:0]         sum_shift;
  logic signed [39:0] sum_shifted;
  logic signed [19:0] n1;

  function automatic logic signed [19:0] clamp20(input logic signed [39:0] value);
    if ((&value[39:19]) | (~|value[39:19])) begin
      return value[19:0];
    end
    return value[39] ? 20'sh80000 : 20'sh7FFFF;
  endfunction

  always_ff @(posedge gclk) begin
    if (jb_v[8]) begin
      sum_shift <= shift_file[jb_pivot[8]];
    end
  end

  assign sum_shifted = acc_sum >>> sum_shift;

  always_ff @(posedge gclk) begin
    n1 <= clamp20(sum_shifted);
  end

  function automatic logic signed [17:0] saturate18(input logic signed [20:0] value);
    if ((&value[20:17]) | (~|value[20:17])) begin
      return value[17:0];
    end
    return value[20] ? 18'sh20000 : 18'sh1FFFF;
  endfunction

  function automatic logic fits18(input logic [3:0] top);
    return (&top) | (~|top);
  endfunction

  logic signed [20:0] n1_half;
  logic signed [20:0] t_wide;
  logic signed [17:0] t;
  logic               t_clip;

  assign n1_half = 21'(n1) + 21'sd1;
  assign t_wide  = n1_half >>> 1;

  always_ff @(posedge gclk) begin
    t      <= saturate18(t_wide);
    t_clip <= ~fits18(t_wide[20:17]);
  end

  // Both parts of a sum enter the MAC's multipliers together at stage
  // 12, the real part from its holding register. A reciprocal square
  // root starts at stage 9 of a pivot sum, and every sum scaled near
  // that time ended at least four cycles before the pivot's last slot
  // or waits for its root, so the two loads never meet.
  logic               scale_load;
  logic               scale_first;
  logic signed [17:0] t_hold;
  logic signed [17:0] scale_root;
  logic [3:0]         clip_pipe;

  assign scale_first = jb_v[11] & (jb_out[11] != OUT_RSQRT);
  assign scale_load  = jb_v[12] & (jb_out[12] != OUT_RSQRT);

  always_ff @(posedge gclk) begin
    t_hold    <= t;
    clip_pipe <= {clip_pipe[2:0], t_clip};
    if (scale_first) begin
      scale_root <= $signed({1'b0, root_file[jb_pivot[11]]});
    end
  end

  assign direct_load     = scale_load | rs_mul_load;
  assign direct_a_first  = scale_load ? t_hold : rs_mul_a;
  assign direct_a_second = t;
  assign direct_b        = scale_load ? scale_root : rs_mul_b;

  function automatic logic signed [20:0] scaled(input logic signed [35:0] value);
    logic signed [35:0] half;
    half = value + 36'sd32768;
    return 21'(half >>> 16);
  endfunction

  logic signed [20:0] out_re_wide;
  logic signed [20:0] out_im_wide;
  logic               wr_clip;

  assign out_re_wide = scaled(product_first);
  assign out_im_wide = scaled(product_second);

  always_ff @(posedge gclk) begin
    if (jb_v[15] & (jb_out[15] != OUT_RSQRT)) begin
      wr_re   <= saturate18(out_re_wide);
      wr_im   <= saturate18(out_im_wide);
      wr_clip <= clip_pipe[2] | clip_pipe[3] | ~fits18(out_re_wide[20:17]) | ~fits18(out_im_wide[20:17]);
    end
  end

  // ----------------------------------------------------------------
  // Events
  // ----------------------------------------------------------------
  logic weight_write;
  logic pivot_seen;
  logic saturation_seen;

  assign weight_write = jb_v[16] & (jb_out[16] == OUT_WEIGHT);

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      pivot_clamped    <= 1'b0;
      weight_saturated <= 1'b0;
      pivot_seen       <= 1'b0;
      saturation_seen  <= 1'b0;
    end else begin
      pivot_clamped    <= rs_shift_valid & rs_clamped & ~pivot_seen;
      weight_saturated <= weight_write & wr_clip & ~saturation_seen;
      if (accept) begin
        pivot_seen      <= 1'b0;
        saturation_seen <= 1'b0;
      end else begin
        pivot_seen      <= pivot_seen | (rs_shift_valid & rs_clamped);
        saturation_seen <= saturation_seen | (weight_write & wr_clip);
      end
    end
  end

  // ----------------------------------------------------------------
  // Weight exponent
  // ----------------------------------------------------------------
  logic [17:0] weight_or;
  logic [1:0]  weight_shift;

  function automatic logic [17:0] magnitude18(input logic [17:0] value);
    return value[17] ? (~value + 18'd1) : value;
  endfunction

  always_ff @(posedge gclk) begin
    if (accept) begin
      weight_or <= 18'd0;
    end else if (weight_write) begin
      weight_or <= weight_or | magnitude18(wr_re) | magnitude18(wr_im);
    end
  end

  always_comb begin
    if (weight_or[17]) begin
      weight_shift = 2'd3;
    end else if (weight_or[16]) begin
      weight_shift = 2'd2;
    end else if (weight_or[15]) begin
      weight_shift = 2'd1;
    end else begin
      weight_shift = 2'd0;
    end
  end

  assign ws_shift = 4'(5'd16 - {1'b0, ew_q} - {3'd0, weight_shift});

  // ----------------------------------------------------------------
  // Quantization and packing
  // ----------------------------------------------------------------
  logic [2:0]         quant_lane_pipe [1:4];
  logic signed [19:0] quant_re_wide;
  logic signed [19:0] quant_im_wide;
  logic signed [19:0] quant_re_half;
  logic signed [19:0] quant_im_half;
  logic signed [15:0] quant_re;
  logic signed [15:0] quant_im;

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      quant_pipe <= 4'd0;
    end else begin
      quant_pipe <= {quant_pipe[2:0], quant_read};
    end
  end

  always_ff @(posedge gclk) begin
    quant_lane_pipe[1] <= quant_lane;
    quant_lane_pipe[2] <= quant_lane_pipe[1];
    quant_lane_pipe[3] <= quant_lane_pipe[2];
    quant_lane_pipe[4] <= quant_lane_pipe[3];
  end

  function automatic logic signed [15:0] saturate16(input logic signed [19:0] value);
    if ((&value[19:15]) | (~|value[19:15])) begin
      return value[15:0];
    end
    return value[19] ? 16'sh8000 : 16'sh7FFF;
  endfunction

  // Twice the weight is shifted and then halved with rounding, which
  // also covers a shift of zero.
  assign quant_re_wide = ($signed({fac_q[17], fac_q[17:0], 1'b0}) >>> weight_shift) + 20'sd1;
  assign quant_im_wide = ($signed({fac_q[35], fac_q[35:18], 1'b0}) >>> weight_shift) + 20'sd1;
  assign quant_re_half = quant_re_wide >>> 1;
  assign quant_im_half = quant_im_wide >>> 1;
  assign quant_re      = saturate16(quant_re_half);
  assign quant_im      = saturate16(quant_im_half);

  // Lanes are written by a constant loop: a variable part-select on the
  // left-hand side reads back wrongly in some simulators after Yosys.
  always_ff @(posedge gclk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (quant_pipe[3] && (quant_lane_pipe[4] == 3'(lane))) begin
        ws_wdata[32*lane +: 32] <= {quant_im, quant_re};
      end
    end
  end

endmodule
