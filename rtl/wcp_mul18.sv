// ------------------------------------------------------------------
// wcp_mul18.sv  Two-stage signed 18x18 product of registered operands
// ------------------------------------------------------------------
module wcp_mul18 (
  input  logic               clk,
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  output logic signed [35:0] product
);

  // ----------------------------------------------------------------
  // Stage 1: partial products
  // ----------------------------------------------------------------
  // The product is formed as three 18x6 products in the first stage and
  // summed in the second, so that neither stage holds a whole
  // multiplier. Each factor keeps its own width, so that synthesis
  // builds 18x6 multipliers and not truncated 24x24 ones. The operands
  // come from registers of the caller.
  logic signed [23:0] high_part;
  logic signed [23:0] middle_part;
  logic signed [23:0] low_part;

  always_ff @(posedge clk) begin
    high_part   <= a * $signed(b[17:12]);
    middle_part <= a * $signed({1'b0, b[11:6]});
    low_part    <= a * $signed({1'b0, b[5:0]});
  end

  // ----------------------------------------------------------------
  // Stage 2: sum
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    product <= (36'(high_part) <<< 12) + (36'(middle_part) <<< 6) + 36'(low_part);
  end

endmodule
