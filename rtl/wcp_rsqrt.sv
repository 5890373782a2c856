// ------------------------------------------------------------------
// wcp_rsqrt.sv  Reciprocal square root by table and Newton step
// ------------------------------------------------------------------
module wcp_rsqrt (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic signed [39:0] value,
  output logic               shift_valid,
  output logic [4:0]         shift,
  output logic               clamped,
  output logic               done,
  output logic [16:0]        mantissa,
  output logic               mul_load,
  output logic signed [17:0] mul_a,
  output logic signed [17:0] mul_b,
  input  logic signed [35:0] mul_product
);

  // ----------------------------------------------------------------
  // Seed table
  // ----------------------------------------------------------------
  // Entry n is 2^17 / sqrt(f) rounded half up at the middle of its
  // interval of f, entries 0 to 31 for f in [1, 2) and 32 to 63 for
  // f in [2, 4). Entry 0 sits in the lowest bits.
  localparam logic [64*17-1:0] SEEDS = {
    17'd65794, 17'd66318, 17'd66855, 17'd67405, 17'd67969, 17'd68548,
    17'd69141, 17'd69750, 17'd70376, 17'd71019, 17'd71679, 17'd72359,
    17'd73058, 17'd73778, 17'd74519, 17'd75283, 17'd76072, 17'd76885,
    17'd77726, 17'd78594, 17'd79492, 17'd80422, 17'd81385, 17'd82384,
    17'd83420, 17'd84497, 17'd85616, 17'd86781, 17'd87995, 17'd89261,
    17'd90583, 17'd91966, 17'd93046, 17'd93787, 17'd94547, 17'd95325,
    17'd96123, 17'd96941, 17'd97780, 17'd98642, 17'd99526, 17'd100435,
    17'd101370, 17'd102331, 17'd103319, 17'd104337, 17'd105386, 17'd106467,
    17'd107582, 17'd108732, 17'd109921, 17'd111149, 17'd112419, 17'd113734,
    17'd115096, 17'd116508, 17'd117974, 17'd119496, 17'd121079, 17'd122727,
    17'd124443, 17'd126234, 17'd128104, 17'd130060
  };

  // ----------------------------------------------------------------
  // Even normalization
  // ----------------------------------------------------------------
  // A value that is not positive is taken as 1 and reported.
  logic        positive;
  logic [39:0] operand;
  logic [19:0] digit_set;
  logic [4:0]  digit_top;
  logic [17:0] aligned;

  assign positive = ~value[39] & (|value[38:0]);
  assign operand  = positive ? value : 40'd1;

  always_comb begin
    for (int n = 0; n < 20; n++) begin
      digit_set[n] = |operand[2*n+:2];
    end
  end

  always_comb begin
    digit_top = 5'd0;
    for (int n = 1; n < 20; n++) begin
      if (digit_set[n]) begin
        digit_top = 5'(n);
      end
    end
  end

  assign aligned = 18'({operand, 16'd0} >> {digit_top, 1'b0});

  logic [17:0] fraction;
  logic [16:0] seed_q;
  logic [9:0]  phase;

  always_ff @(posedge clk) begin
    if (start) begin
      fraction <= aligned;
      shift    <= digit_top;
      clamped  <= ~positive;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 10'd0;
      done  <= 1'b0;
    end else begin
      phase <= {phase[8:0], start};
      done  <= phase[9];
    end
  end

  assign shift_valid = phase[0];

  // ----------------------------------------------------------------
  // Seed lookup
  // ----------------------------------------------------------------
  logic [5:0]  seed_index;
  logic [16:0] seed;

  assign seed_index = fraction[17] ? {1'b1, fraction[16:12]} : {1'b0, fraction[15:11]};
  assign seed       = SEEDS[17*seed_index+:17];

  always_ff @(posedge clk) begin
    if (phase[0]) begin
      seed_q <= seed;
    end
  end

  // ----------------------------------------------------------------
  // Multiplier steps
  // ----------------------------------------------------------------
  // The three products g0*g0, f*g0^2 and g0*(12 - f*g0^2) are formed in
  // turn on a signed 18x18 multiplier of the caller, which loads the
  // operands in phases 0, 3 and 6 and returns each product three cycles
  // later. f and g0^2 both lie between 1 and 4 and are taken less 2,
  // and the missing terms of their product are added back as shifts. The
  // third factor is taken less 8, and g0*8 is added back as a shift. The
  // table keeps f*g0^2 within 2% of 4, so the reduced factor stays
  // within 2^13 in magnitude and the updated mantissa below 2^17.
  logic signed [17:0] fraction_less;
  logic signed [19:0] rounded;
  logic signed [17:0] square_less;
  logic signed [19:0] offset;
  logic signed [20:0] correction;

  assign fraction_less = $signed({~fraction[17], fraction[16:0]});
  assign rounded       = 20'((mul_product + 36'sd32768) >>> 16);
  assign square_less   = $signed({~rounded[17], rounded[16:0]});
  assign correction    = {offset, 1'b0} - 21'(rounded);

  // -(f + g0^2), both less 2, is kept for the third step
  always_ff @(posedge clk) begin
    if (phase[3]) begin
      offset <= -(20'(fraction_less) + 20'(square_less));
    end
  end

  assign mul_load = phase[0] | phase[3] | phase[6];

  always_comb begin
    if (phase[0]) begin
      mul_a = $signed({1'b0, seed});
      mul_b = $signed({1'b0, seed});
    end else if (phase[3]) begin
      mul_a = fraction_less;
      mul_b = square_less;
    end else begin
      mul_a = $signed({1'b0, seed_q});
      mul_b = 18'(correction);
    end
  end

  // ----------------------------------------------------------------
  // Result
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (phase[9]) begin
      mantissa <= seed_q + 17'((mul_product + 36'sd262144) >>> 19);
    end
  end

endmodule
