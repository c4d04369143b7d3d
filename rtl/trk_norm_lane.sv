// Normalizer scaling lane
module trk_norm_lane #(
  parameter bit NEGATE = 1'b0,
  parameter bit REFINE = 1'b0,
  parameter int SCALAR_LOW = 17,
  parameter int SCALAR_WIDTH = 16,
  parameter int REMAINDER = 28,
  parameter int DEPTH = 15
) (
  input  logic clk,
  input  logic rst_n,
  input  logic signed [21:0] operand_next,
  input  logic [15:0] multiplier,
  input  logic refine,
  input  logic carry,
  input  logic [2:0] postscale,
  output logic [SCALAR_WIDTH-1:0] scalar,
  output logic [REMAINDER-1:0] remainder,
  output logic [9:0] weight,
  output logic [DEPTH-1:0][9:0] staged
);

  logic signed [21:0] operand;
  logic signed [16:0] factor;
  logic signed [37:0] negation;
  logic signed [37:0] newton_low;
  logic signed [37:0] newton_high;
  logic signed [37:0] product;
  logic signed [37:0] product_q;
  logic signed [46:0] half;
  logic signed [11:0] coarse;
  logic signed [11:0] quotient;
  logic fits;

  // Register the operand, inverted in a negating lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand <= '0;
    end else begin
      operand <= NEGATE ? ~operand_next : operand_next;
    end
  end

  // Multiply, adding the multiplier once more to complete a negation
  assign factor = {1'b0, multiplier};
  assign negation = (NEGATE && !(REFINE && refine && carry)) ? 38'(multiplier) : '0;

  // Add 196608 times the multiplier in the Newton step. A carry into b drops the negation row, which takes one more multiplier off
  assign newton_low = (REFINE && refine) ? 38'({multiplier, 16'b0}) : '0;
  assign newton_high = (REFINE && refine) ? 38'({multiplier, 17'b0}) : '0;

  assign product = operand * factor + negation + newton_low + newton_high;
  assign scalar = product[SCALAR_LOW +: SCALAR_WIDTH];
  assign remainder = product_q[REMAINDER-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_q <= '0;
    end else begin
      product_q <= product;
    end
  end

  // Scale by 511 and round at bit 35 + postscale
  assign half = 47'sd1 <<< (6'd34 + 6'(postscale));
  assign coarse = 12'(((47'(product_q) <<< 9) - 47'(product_q) + half) >>> 35);
  assign quotient = coarse >>> postscale;

  // Saturate to 10 bits
  assign fits = quotient[11:9] == {3{quotient[9]}};
  assign weight = fits ? quotient[9:0] : (quotient[11] ? 10'h200 : 10'h1FF);

  // Shift the result into the staging register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged <= '0;
    end else begin
      staged <= {staged[DEPTH-2:0], weight};
    end
  end

endmodule
