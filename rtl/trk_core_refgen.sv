// Reference generator
module trk_core_refgen
  import trk_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        load,
  input  logic [15:0] phase,
  input  logic [19:0] frequency,
  input  logic [6:0]  pls_code,
  input  logic [17:0] code_x,
  input  logic [14:0] target,
  input  logic        target_valid,
  input  logic        consume,
  output logic        ready,
  output logic [19:0] reference
);

  localparam logic [14:0] PILOT_START = 15'd90;

  // Angle, table and reference stages behind the NCO
  localparam int DEPTH = 3;

  // Let a window start while the stages still fill, as its first reference waits for T reads
  localparam int START_LEAD = (DEPTH > TAPS) ? DEPTH - TAPS : 0;

  logic [19:0]         nco_q;
  logic [14:0]         symbol_q;
  logic [9:0]          angle_q;
  logic [19:0]         reference_q;
  logic                generator_clk;
  logic [15:0]         distance;
  logic                behind;
  logic                shift;
  logic                past_header;
  logic                header_bit;
  logic [1:0]          pilot_quadrant;
  logic [1:0]          quadrant;
  logic [9:0]          angle;
  logic [REF_BITS-1:0] cosine;
  logic [REF_BITS-1:0] sine;

  // Compare the NCO stage's symbol with the window's d
  assign distance = {1'b0, symbol_q} - {1'b0, target};
  assign ready = $signed(distance) >= 16'(START_LEAD);
  assign behind = $signed(distance) < 16'(DEPTH);

  // Step while the reference of symbol d is not yet in front, and for every symbol used
  assign shift = consume | (target_valid & behind);

  // Pick the quadrant of the NCO stage's symbol
  assign past_header = symbol_q >= PILOT_START;

  trk_core_pls u_pls (
    .symbol    (symbol_q[6:0]),
    .pls_code  (pls_code),
    .header_bit(header_bit)
  );

  trk_core_scrambler u_scrambler (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .seed     (load),
    .seed_x   (code_x),
    .step     (shift & ~load & past_header),
    .quadrant (pilot_quadrant)
  );

  assign quadrant = past_header ? pilot_quadrant : {header_bit, symbol_q[0]};

  // Add 2^17 + 2^18 q, which leaves the low ten bits alone
  assign angle = {nco_q[19:17] + {quadrant, 1'b1}, nco_q[16:10]};

  trk_core_sincos u_sincos (
    .clk   (generator_clk),
    .rst_n (rst_n),
    .angle (angle_q),
    .cosine(cosine),
    .sine  (sine)
  );

  // Every gate here also runs in reset, so that a simulation that starts in reset clears the registers behind it
  // Run the NCO, angle and table stages in step
  trk_clock_gate u_generator_gate (
    .clk      (clk),
    .enable   (load | shift | ~rst_n),
    .test_mode(test_mode),
    .gated_clk(generator_clk)
  );

  always_ff @(posedge generator_clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_q <= '0;
      symbol_q <= '0;
      angle_q <= '0;
      reference_q <= '0;
    end else if (load) begin
      nco_q <= {phase, 4'd0};
      symbol_q <= '0;
    end else begin
      nco_q <= nco_q + frequency;
      symbol_q <= symbol_q + 15'd1;
      angle_q <= angle;
      reference_q <= {sine, cosine};
    end
  end

  assign reference = reference_q;

  // Use a reference only once all stages hold the window's symbols
  a_full_when_used : assert property (@(posedge clk) disable iff (!rst_n) consume |-> !behind);

endmodule
