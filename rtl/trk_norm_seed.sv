// Normalizer seed
module trk_norm_seed (
  input  logic [49:0] energy,
  output logic [4:0] prescale,
  output logic [2:0] postscale,
  output logic [31:0] mantissa,
  output logic [15:0] seed,
  output logic [15:0] seed_square
);

  // Build the seed table, a in [31:16] and y0 in [15:0] at index i
  function automatic logic [64*32-1:0] seed_table();
    logic [64*32-1:0] entries;
    int mirrored;
    longint unsigned odd;
    longint unsigned root;
    longint unsigned trial;
    logic [15:0] square;
    entries = '0;
    for (int index = 0; index < 64; index++) begin
      // Mirror rows 0 to 15, which only zero energy reaches, onto rows 16 to 31 so that bit 4 of i drops out
      mirrored = (index < 16) ? index + 16 : index;
      odd = 64'(2 * mirrored + 1);

      // Find the largest y0 with (2 y0 - 1)^2 (2i + 1) <= 2^39
      root = 0;
      for (int position = 16; position >= 0; position--) begin
        trial = root | (64'd1 << position);
        if ((2 * trial - 1) * (2 * trial - 1) * odd <= (64'd1 << 39)) begin
          root = trial;
        end
      end

      square = 16'((root * root) >> 16);
      entries[32*index +: 32] = {square, root[15:0]};
    end
    return entries;
  endfunction

  localparam logic [64*32-1:0] SEED_TABLE = seed_table();

  logic [4:0] leading_pair;
  logic [93:0] aligned;
  logic [5:0] index;

  // Find s, the leading nonzero bit pair
  always_comb begin
    leading_pair = '0;
    for (int pair = 0; pair < 25; pair++) begin
      if (energy[2*pair +: 2] != 2'b00) begin
        leading_pair = 5'(pair);
      end
    end
  end

  // Split the rounding point 15 + s into a shift of S up to 19 and a shift of the product past 34
  assign prescale = (leading_pair <= 5'd19) ? 5'd19 - leading_pair : 5'd0;
  assign postscale = (leading_pair >= 5'd19) ? 3'(leading_pair - 5'd19) : 3'd0;

  // Normalize into [2^30, 2^32)
  assign aligned = {14'b0, energy, 30'b0};
  assign mantissa = aligned[2*leading_pair +: 32];

  // Look up y0 and a
  assign index = mantissa[31:26];
  assign {seed_square, seed} = SEED_TABLE[32*index +: 32];

endmodule
