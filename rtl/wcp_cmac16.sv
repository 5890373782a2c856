// ------------------------------------------------------------------
// wcp_cmac16.sv  Pipelined 16-bit complex product a*conj(b)
// ------------------------------------------------------------------
module wcp_cmac16 (
  input  logic               clk,
  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  output logic signed [32:0] p_re,
  output logic signed [32:0] p_im
);

  // Each part is the sum of two radix-4 Booth products, reduced as one
  // carry-save tree of 17 rows. The first stage registers three rows
  // and the second stage adds them, so that each part has a single
  // carry-propagate adder.
  localparam int DIGITS = 8;
  localparam int ROWS   = 2 * DIGITS + 1;
  localparam int WIDTH  = 33;
  localparam int LEVELS = 5;

  // Each row carries its sign bit inverted, which adds 2^(2k+17) to row
  // k. This constant takes that back for all 16 rows, modulo 2^33.
  localparam logic [WIDTH-1:0] SIGN_OFFSET = 33'h0_AAAC_0000;

  // Rows left after a number of 3:2 levels (17, 12, 8, 6, 4, 3)
  function automatic int level_rows(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // ----------------------------------------------------------------
  // Booth digits of b
  // ----------------------------------------------------------------
  logic [DIGITS-1:0] re_one;
  logic [DIGITS-1:0] re_two;
  logic [DIGITS-1:0] re_neg;
  logic [DIGITS-1:0] im_one;
  logic [DIGITS-1:0] im_two;
  logic [DIGITS-1:0] im_neg;
  logic [16:0]       b_re_ext;
  logic [16:0]       b_im_ext;

  assign b_re_ext = {b_re, 1'b0};
  assign b_im_ext = {b_im, 1'b0};

  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    logic [2:0] re_bits;
    logic [2:0] im_bits;

    assign re_bits   = b_re_ext[2*k +: 3];
    assign im_bits   = b_im_ext[2*k +: 3];
    assign re_one[k] = re_bits[1] ^ re_bits[0];
    assign re_two[k] = (re_bits == 3'b100) | (re_bits == 3'b011);
    assign re_neg[k] = re_bits[2];
    assign im_one[k] = im_bits[1] ^ im_bits[0];
    assign im_two[k] = (im_bits == 3'b100) | (im_bits == 3'b011);
    assign im_neg[k] = im_bits[2];
  end

  // ----------------------------------------------------------------
  // Partial product rows
  // ----------------------------------------------------------------
  // Real part: a_re*b_re + a_im*b_im. Imaginary part: a_im*b_re plus
  // a_re times the negated digits of b_im. A digit's negation is only a
  // flipped sign, because a zero digit gives ~0 + 1 = 0 either way.
  logic [17:0]      a_re_one;
  logic [17:0]      a_re_two;
  logic [17:0]      a_im_one;
  logic [17:0]      a_im_two;
  logic [WIDTH-1:0] result [2][3];

  assign a_re_one = {{2{a_re[15]}}, a_re};
  assign a_re_two = {a_re[15], a_re, 1'b0};
  assign a_im_one = {{2{a_im[15]}}, a_im};
  assign a_im_two = {a_im[15], a_im, 1'b0};

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [17:0]       row_first  [DIGITS];
    logic [17:0]       row_second [DIGITS];
    logic [DIGITS-1:0] neg_first;
    logic [DIGITS-1:0] neg_second;
    logic [WIDTH-1:0]  rows       [ROWS];

    for (genvar k = 0; k < DIGITS; k++) begin : g_row
      logic [17:0] magnitude_first;
      logic [17:0] magnitude_second;

      if (part == 0) begin : g_real
        assign magnitude_first  = ({18{re_one[k]}} & a_re_one) | ({18{re_two[k]}} & a_re_two);
        assign magnitude_second = ({18{im_one[k]}} & a_im_one) | ({18{im_two[k]}} & a_im_two);
        assign neg_first[k]     = re_neg[k];
        assign neg_second[k]    = im_neg[k];
      end else begin : g_imag
        assign magnitude_first  = ({18{re_one[k]}} & a_im_one) | ({18{re_two[k]}} & a_im_two);
        assign magnitude_second = ({18{im_one[k]}} & a_re_one) | ({18{im_two[k]}} & a_re_two);
        assign neg_first[k]     = re_neg[k];
        assign neg_second[k]    = ~im_neg[k];
      end

      assign row_first[k]  = magnitude_first ^ {18{neg_first[k]}};
      assign row_second[k] = magnitude_second ^ {18{neg_second[k]}};
    end

    // Row k sits at bit 2k. The +1 of a negated row k goes into the free
    // low bits of row k+1, and that of the last rows into the constant.
    for (genvar k = 0; k < DIGITS; k++) begin : g_place
      logic [WIDTH-1:0] carry_first;
      logic [WIDTH-1:0] carry_second;

      if (k == 0) begin : g_none
        assign carry_first  = '0;
        assign carry_second = '0;
      end else begin : g_carry
        assign carry_first  = WIDTH'(neg_first[k-1]) << (2*k - 2);
        assign carry_second = WIDTH'(neg_second[k-1]) << (2*k - 2);
      end

      assign rows[k]          = (WIDTH'({~row_first[k][17], row_first[k][16:0]}) << (2*k)) | carry_first;
      assign rows[DIGITS + k] = (WIDTH'({~row_second[k][17], row_second[k][16:0]}) << (2*k)) | carry_second;
    end

    assign rows[ROWS-1] = SIGN_OFFSET
                        | (WIDTH'(neg_first[DIGITS-1] & neg_second[DIGITS-1]) << 15)
                        | (WIDTH'(neg_first[DIGITS-1] ^ neg_second[DIGITS-1]) << 14);

    // ----------------------------------------------------------------
    // Carry-save reduction, 17 rows to 3
    // ----------------------------------------------------------------
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int COUNT  = level_rows(level);
      localparam int ADDERS = COUNT / 3;

      logic [WIDTH-1:0] source  [COUNT];
      logic [WIDTH-1:0] reduced [level_rows(level + 1)];

      for (genvar r = 0; r < COUNT; r++) begin : g_source
        if (level == 0) begin : g_rows
          assign source[r] = rows[r];
        end else begin : g_previous
          assign source[r] = g_level[level - 1].reduced[r];
        end
      end

      for (genvar t = 0; t < ADDERS; t++) begin : g_adder
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;

        assign x = source[3*t];
        assign y = source[3*t + 1];
        assign z = source[3*t + 2];

        assign reduced[2*t]     = x ^ y ^ z;
        assign reduced[2*t + 1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar r = 3 * ADDERS; r < COUNT; r++) begin : g_pass
        assign reduced[r - ADDERS] = source[r];
      end
    end

    for (genvar r = 0; r < 3; r++) begin : g_result
      assign result[part][r] = g_level[LEVELS - 1].reduced[r];
    end
  end

  // ----------------------------------------------------------------
  // Stage 1: three carry-save rows
  // ----------------------------------------------------------------
  logic [WIDTH-1:0] re_rows [3];
  logic [WIDTH-1:0] im_rows [3];

  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      re_rows[r] <= result[0][r];
      im_rows[r] <= result[1][r];
    end
  end

  // ----------------------------------------------------------------
  // Stage 2: last carry-save level and carry-propagate add
  // ----------------------------------------------------------------
  logic [WIDTH-1:0] re_sum;
  logic [WIDTH-1:0] re_carry;
  logic [WIDTH-1:0] im_sum;
  logic [WIDTH-1:0] im_carry;

  assign re_sum   = re_rows[0] ^ re_rows[1] ^ re_rows[2];
  assign re_carry = ((re_rows[0] & re_rows[1]) | (re_rows[0] & re_rows[2]) | (re_rows[1] & re_rows[2])) << 1;
  assign im_sum   = im_rows[0] ^ im_rows[1] ^ im_rows[2];
  assign im_carry = ((im_rows[0] & im_rows[1]) | (im_rows[0] & im_rows[2]) | (im_rows[1] & im_rows[2])) << 1;

  always_ff @(posedge clk) begin
    p_re <= re_sum + re_carry;
    p_im <= im_sum + im_carry;
  end

endmodule
