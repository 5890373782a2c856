// ------------------------------------------------------------------
// wcp_srs_ingest.sv  SRS stream intake and occasion bookkeeping
// ------------------------------------------------------------------
module wcp_srs_ingest (
  input  logic         clk,
  input  logic         core_rst,

  input  logic         gate_open,
  input  logic         core_rst_early,
  input  logic         scan_en,

  // SRS stream
  input  logic         srs_tvalid,
  output logic         srs_tready,
  input  logic [127:0] srs_tdata,
  input  logic [5:0]   srs_tuser,
  input  logic         srs_tlast,

  // Stalls
  input  logic [3:0]   hold_user,
  input  logic         pred_busy,
  input  logic [1:0]   pred_user,
  input  logic [11:0]  pred_slots,

  // History write port
  output logic         ing_we,
  output logic [1:0]   ing_user,
  output logic [3:0]   ing_group,
  output logic [2:0]   ing_slot,
  output logic [127:0] ing_wdata,

  // Occasion events and state
  output logic         commit,
  output logic [1:0]   commit_user,
  output logic         drop,
  output logic [11:0]  newest_slots,
  output logic [11:0]  depths
);

  localparam int DEPTH = 4;

  logic         gclk;
  logic         gate_enable;

  logic         in_valid;
  logic [127:0] in_data;
  logic [5:0]   in_user;
  logic         in_last;

  logic [127:0] fifo_data [DEPTH];
  logic [5:0]   fifo_user [DEPTH];
  logic         fifo_last [DEPTH];
  logic [1:0]   read_ptr;
  logic [1:0]   write_ptr;
  logic [2:0]   count;
  logic [2:0]   count_next;
  logic         ready_next;

  logic [127:0] head_data;
  logic [1:0]   head_user;
  logic [3:0]   head_group;
  logic         head_last;
  logic [2:0]   head_slot;
  logic         slot_latched;
  logic         write;
  logic [15:0]  mask_next;

  logic [15:0]  mask [4];
  logic [2:0]   write_slot [4];
  logic [2:0]   newest [4];
  logic [2:0]   depth [4];

  // ----------------------------------------------------------------
  // Clock gate
  // ----------------------------------------------------------------
  assign gate_enable = in_valid | (count != 3'd0) | ing_we | commit | drop;

  wcp_clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .force_open (gate_open),
    .scan_en    (scan_en),
    .gclk       (gclk)
  );

  // ----------------------------------------------------------------
  // Port registers
  // ----------------------------------------------------------------
  // These run on the free clock, so that srs_tvalid never reaches the
  // clock gate, whose clock arrives a whole subtree ahead of the registers.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= srs_tvalid & srs_tready;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= srs_tdata;
    in_user <= srs_tuser;
    in_last <= srs_tlast;
  end

  // ----------------------------------------------------------------
  // Skid buffer
  // ----------------------------------------------------------------
  // Ready is cleared as if a beat were arriving whenever ready is high,
  // so that the port logic never depends on srs_tvalid. A stalled head
  // lets four more beats in.
  assign count_next = count + {2'd0, in_valid} - {2'd0, write};
  assign ready_next = ~core_rst & ~core_rst_early & (count_next + {2'd0, srs_tready} <= 3'(DEPTH - 1));

  always_ff @(posedge gclk) begin
    if (in_valid) begin
      fifo_data[write_ptr] <= in_data;
      fifo_user[write_ptr] <= in_user;
      fifo_last[write_ptr] <= in_last;
    end
  end

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      read_ptr   <= 2'd0;
      write_ptr  <= 2'd0;
      count      <= 3'd0;
    end else begin
      if (in_valid) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (write) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count      <= count_next;
    end
  end

  // Ready runs on the free clock, so that the gate enable never waits
  // for the compare behind ready_next.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      srs_tready <= 1'b0;
    end else begin
      srs_tready <= ready_next;
    end
  end

  // ----------------------------------------------------------------
  // Head of the buffer
  // ----------------------------------------------------------------
  assign head_data  = fifo_data[read_ptr];
  assign head_user  = fifo_user[read_ptr][5:4];
  assign head_group = fifo_user[read_ptr][3:0];
  assign head_last  = fifo_last[read_ptr];
  assign head_slot  = write_slot[head_user];

  // A slot that an unfinished prediction of the same user has latched
  // must keep its occasion until the prediction's last beat is taken.
  always_comb begin
    slot_latched = 1'b0;
    for (int a = 0; a < 4; a++) begin
      if (pred_slots[3*a +: 3] == head_slot) begin
        slot_latched = 1'b1;
      end
    end
  end

  assign write     = (count != 3'd0) & ~hold_user[head_user] & ~(pred_busy & (pred_user == head_user) & slot_latched);
  assign mask_next = mask[head_user] | (16'd1 << head_group);

  // ----------------------------------------------------------------
  // History write
  // ----------------------------------------------------------------
  always_ff @(posedge gclk) begin
    if (core_rst) begin
      ing_we <= 1'b0;
    end else begin
      ing_we <= write;
    end
  end

  always_ff @(posedge gclk) begin
    ing_user  <= head_user;
    ing_group <= head_group;
    ing_slot  <= head_slot;
    ing_wdata <= head_data;
  end

  // ----------------------------------------------------------------
  // Occasion state per user
  // ----------------------------------------------------------------
  always_ff @(posedge gclk) begin
    if (core_rst) begin
      commit <= 1'b0;
      drop   <= 1'b0;
      for (int u = 0; u < 4; u++) begin
        mask[u]       <= 16'd0;
        // The write slot starts after the newest, as after a commit, so
        // that a prediction at depth 0 never holds a first occasion.
        write_slot[u] <= 3'd1;
        newest[u]     <= 3'd0;
        depth[u]      <= 3'd0;
      end
    end else begin
      commit <= write & head_last & (mask_next == 16'hFFFF);
      drop   <= write & head_last & (mask_next != 16'hFFFF);

      if (write) begin
        mask[head_user] <= head_last ? 16'd0 : mask_next;
      end

      if (write && head_last && mask_next == 16'hFFFF) begin
        newest[head_user]     <= head_slot;
        write_slot[head_user] <= (head_slot == 3'd5) ? 3'd0 : head_slot + 3'd1;
        if (depth[head_user] != 3'd5) begin
          depth[head_user] <= depth[head_user] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    commit_user <= head_user;
  end

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      newest_slots[3*u +: 3] = newest[u];
      depths[3*u +: 3]       = depth[u];
    end
  end

endmodule
