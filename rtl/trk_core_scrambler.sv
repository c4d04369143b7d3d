// Physical layer scrambler
module trk_core_scrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        seed,
  input  logic [17:0] seed_x,
  input  logic        step,
  output logic [1:0]  quadrant
);

  // Find the taps that give a sequence 131072 steps ahead, t^131072 mod the polynomial
  function automatic logic [17:0] ahead_mask(input logic [17:0] polynomial);
    logic [35:0] power;
    logic [35:0] square;
    power = 36'd2;
    for (int round = 0; round < 17; round++) begin
      square = '0;
      for (int bit_index = 0; bit_index < 18; bit_index++) begin
        square[2 * bit_index] = power[bit_index];
      end
      for (int degree = 35; degree >= 18; degree--) begin
        if (square[degree]) begin
          square[degree] = 1'b0;
          square[degree-18 +: 18] = square[degree-18 +: 18] ^ polynomial;
        end
      end
      power = square;
    end
    return power[17:0];
  endfunction

  // Lower terms of x^18 + x^7 + 1 and x^18 + x^10 + x^7 + x^5 + 1
  localparam logic [17:0] X_POLYNOMIAL = 18'h00081;
  localparam logic [17:0] Y_POLYNOMIAL = 18'h004A1;
  localparam logic [17:0] X_AHEAD = ahead_mask(X_POLYNOMIAL);
  localparam logic [17:0] Y_AHEAD = ahead_mask(Y_POLYNOMIAL);

  logic [17:0] x_q;
  logic [17:0] y_q;
  logic        sequence_clk;

  // Every gate here also runs in reset, so that a simulation that starts in reset clears the registers behind it
  // Bit j holds x(i + code + j) and y(i + j)
  trk_clock_gate u_sequence_gate (
    .clk      (clk),
    .enable   (seed | step | ~rst_n),
    .test_mode(test_mode),
    .gated_clk(sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_q <= 18'd1;
      y_q <= '1;
    end else if (seed) begin
      x_q <= seed_x;
      y_q <= '1;
    end else begin
      x_q <= {x_q[0] ^ x_q[7], x_q[17:1]};
      y_q <= {y_q[0] ^ y_q[5] ^ y_q[7] ^ y_q[10], y_q[17:1]};
    end
  end

  // Form R(i) = 2 z(i + 131072) + z(i)
  assign quadrant[0] = x_q[0] ^ y_q[0];
  assign quadrant[1] = ^(x_q & X_AHEAD) ^ ^(y_q & Y_AHEAD);

endmodule
