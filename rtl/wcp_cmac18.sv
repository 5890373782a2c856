// ------------------------------------------------------------------
// wcp_cmac18.sv  18x18 complex multiply with 40-bit accumulator
// ------------------------------------------------------------------
module wcp_cmac18 (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_conj,
  input  logic signed [17:0] x_re,
  input  logic signed [17:0] x_im,
  input  logic signed [17:0] y_re,
  input  logic signed [17:0] y_im,
  output logic signed [39:0] sum,
  input  logic               direct_load,
  input  logic signed [17:0] direct_a_first,
  input  logic signed [17:0] direct_a_second,
  input  logic signed [17:0] direct_b,
  output logic signed [35:0] product_first,
  output logic signed [35:0] product_second
);

  // ----------------------------------------------------------------
  // Operand registers
  // ----------------------------------------------------------------
  // Two multipliers form one complex product in two cycles, so a new
  // operand pair is taken at most every second cycle. The first cycle
  // forms x_re*y_re and x_im*y_im, the second x_im*y_re and x_re*y_im,
  // which only swaps the x operands between the multipliers.
  //
  // A direct load gives both multipliers their own product for one
  // cycle, which leaves three cycles later at product_first and
  // product_second and never enters the sum. It must not fall in the
  // cycle of a complex load or the one after it.
  logic signed [17:0] x_first;
  logic signed [17:0] x_second;
  logic signed [17:0] yr;
  logic signed [17:0] yi;
  logic [4:0]         valid;
  logic [4:0]         first;
  logic [3:0]         conj;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      x_first  <= x_re;
      x_second <= x_im;
      yr       <= y_re;
      yi       <= y_im;
    end else if (direct_load) begin
      x_first  <= direct_a_first;
      x_second <= direct_a_second;
      yr       <= direct_b;
      yi       <= direct_b;
    end else begin
      x_first  <= x_second;
      x_second <= x_first;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 5'd0;
    end else begin
      valid <= {valid[3:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    first <= {first[3:0], in_first};
    conj  <= {conj[2:0], in_conj};
  end

  // ----------------------------------------------------------------
  // Real products
  // ----------------------------------------------------------------
  wcp_mul18 u_mul_re (.clk(clk), .a(x_first), .b(yr), .product(product_first));
  wcp_mul18 u_mul_im (.clk(clk), .a(x_second), .b(yi), .product(product_second));

  // ----------------------------------------------------------------
  // Combine
  // ----------------------------------------------------------------
  // With conj the product is x * conj(y), otherwise x * y. The real
  // part leaves in the first cycle and the imaginary part in the second.
  logic               subtract;
  logic signed [36:0] part;

  assign subtract = valid[3] ? conj[3] : ~conj[2];

  always_ff @(posedge clk) begin
    if (subtract) begin
      part <= 37'(product_first) - 37'(product_second);
    end else begin
      part <= 37'(product_first) + 37'(product_second);
    end
  end

  // ----------------------------------------------------------------
  // Accumulate
  // ----------------------------------------------------------------
  // The real and imaginary sums take turns in one subtractor: the sum
  // just updated moves to the output register and the other one comes
  // back to the front. The output shows the real sum for one cycle and
  // the imaginary sum in the next. The first product of a sum loads the
  // accumulator and every later one is subtracted from it.
  logic signed [39:0] waiting;
  logic               load;

  assign load = (valid[3] & first[3]) | (valid[4] & first[4]);

  always_ff @(posedge clk) begin
    if (valid[3] | valid[4]) begin
      waiting <= sum;
      if (load) begin
        sum <= 40'(part);
      end else begin
        sum <= waiting - 40'(part);
      end
    end
  end

endmodule
