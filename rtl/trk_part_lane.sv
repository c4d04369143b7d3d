// Farrow interpolator lane
module trk_part_lane
  import trk_pkg::*;
(
  input  logic                                clk,
  input  logic                                capture_clk,
  input  logic                                rst_n,
  input  logic                                quadrature,
  input  logic [TAPS-1:0][SAMPLE_BITS-1:0]    in_phase_samples,
  input  logic [TAPS-1:0][SAMPLE_BITS-1:0]    quadrature_samples,
  input  logic [MU_BITS-1:0]                  mu,
  output logic signed [INTERP_BITS-1:0]       interpolated
);

  localparam int FRACTION_BITS = 10;
  localparam int MU_FRACTION_BITS = MU_BITS;

  // Take the magnitude
  function automatic int magnitude(input int value);
    return (value < 0) ? -value : value;
  endfunction

  // Compute the Farrow coefficient C(power, tap). The tap's Lagrange basis polynomial is expanded as integer
  // coefficients over an integer denominator, so the rounding is exact.
  function automatic int farrow_coefficient(input int power, input int tap);
    int numerator [8];
    int denominator;
    int scaled;
    int rounded;
    for (int index = 0; index < 8; index++) begin
      numerator[index] = 0;
    end
    numerator[0] = 1;
    denominator = 1;
    for (int other = 0; other < TAPS; other++) begin
      if (other != tap) begin
        for (int index = 7; index > 0; index--) begin
          numerator[index] = numerator[index - 1] - (other - TAPS_LEFT) * numerator[index];
        end
        numerator[0] = -(other - TAPS_LEFT) * numerator[0];
        denominator = denominator * (tap - other);
      end
    end
    scaled = 0;
    for (int index = 0; index < 8; index++) begin
      if (index == power) begin
        scaled = (1 << FRACTION_BITS) * numerator[index];
      end
    end
    rounded = (2 * magnitude(scaled) + magnitude(denominator)) / (2 * magnitude(denominator));
    if ((scaled < 0) != (denominator < 0)) begin
      rounded = -rounded;
    end
    return rounded;
  endfunction

  // Size the Horner value
  function automatic int horner_bits(input int power);
    int bound;
    bound = 0;
    for (int row = power; row < TAPS; row++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        bound = bound + magnitude(farrow_coefficient(row, tap));
      end
    end
    bound = bound << (SAMPLE_BITS - 1);
    return $clog2(bound + 1) + 1;
  endfunction

  localparam int TOP_BITS = horner_bits(TAPS - 1);
  localparam int TOP_SUM_BITS = TOP_BITS + 1;

  logic signed [SAMPLE_BITS-1:0]  captured [TAPS];
  logic signed [SAMPLE_BITS-1:0]  samples [TAPS];
  logic signed [TOP_SUM_BITS-1:0] top_terms [TAPS];
  logic signed [TOP_SUM_BITS-1:0] top_sum;
  logic signed [TOP_BITS-1:0]     top_q;
  logic signed [SAMPLE_BITS-1:0]  samples_q [TAPS];
  logic signed [MU_BITS:0]        mu_operand;

  // Hold the Q samples for the next cycle
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= '{default: '0};
    end else begin
      for (int tap = 0; tap < TAPS; tap++) begin
        captured[tap] <= quadrature_samples[tap];
      end
    end
  end

  // Select I or Q
  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      samples[tap] = quadrature ? captured[tap] : in_phase_samples[tap];
    end
  end

  // Form v(T - 1)
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_top_term
    localparam int COEFFICIENT = farrow_coefficient(TAPS - 1, tap);
    assign top_terms[tap] = TOP_SUM_BITS'(COEFFICIENT) * TOP_SUM_BITS'(samples[tap]);
  end

  always_comb begin
    top_sum = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      top_sum = top_sum + top_terms[tap];
    end
  end

  // Register it with the samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_q <= '0;
      samples_q <= '{default: '0};
    end else begin
      top_q <= TOP_BITS'(top_sum);
      samples_q <= samples;
    end
  end

  assign mu_operand = {1'b0, mu};

  // Run one Horner step a stage
  for (genvar step = 1; step < TAPS; step++) begin : g_step
    localparam int POWER = TAPS - 1 - step;
    localparam int IN_BITS = horner_bits(POWER + 1);
    localparam int OUT_BITS = horner_bits(POWER);
    localparam int SUM_WIDTH = OUT_BITS + MU_FRACTION_BITS + 2;

    logic signed [IN_BITS-1:0]     multiplicand;
    logic signed [SAMPLE_BITS-1:0] step_samples [TAPS];
    logic signed [SUM_WIDTH-1:0]   terms [TAPS];
    logic signed [SUM_WIDTH-1:0]   addend;
    logic signed [SUM_WIDTH-1:0]   product;
    logic signed [SUM_WIDTH-1:0]   total;

    // Take the previous stage
    if (step == 1) begin : g_from_top
      assign multiplicand = top_q;
      assign step_samples = samples_q;
    end else begin : g_from_step
      assign multiplicand = g_step[step - 1].g_inner.horner_q;
      assign step_samples = g_step[step - 1].g_inner.samples_next_q;
    end

    // Form v(power)
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_term
      localparam int COEFFICIENT = farrow_coefficient(POWER, tap);
      assign terms[tap] = SUM_WIDTH'(COEFFICIENT) * SUM_WIDTH'(step_samples[tap]);
    end

    always_comb begin
      addend = '0;
      for (int tap = 0; tap < TAPS; tap++) begin
        addend = addend + terms[tap];
      end
    end

    assign product = SUM_WIDTH'(multiplicand) * SUM_WIDTH'(mu_operand);

    if (step < TAPS - 1) begin : g_inner
      logic signed [OUT_BITS-1:0]    horner_q;
      logic signed [SAMPLE_BITS-1:0] samples_next_q [TAPS];

      // Add v(power) shifted up, so that one shift floors the product and keeps the sum exact
      assign total = product + (addend <<< MU_FRACTION_BITS);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          horner_q <= '0;
          samples_next_q <= '{default: '0};
        end else begin
          horner_q <= OUT_BITS'(total >>> MU_FRACTION_BITS);
          samples_next_q <= step_samples;
        end
      end
    end else begin : g_last
      localparam int SHIFT = MU_FRACTION_BITS + FRACTION_BITS;
      localparam int RESULT_BITS = SUM_WIDTH - SHIFT;
      localparam logic signed [SUM_WIDTH-1:0] HALF = SUM_WIDTH'(1 << (FRACTION_BITS - 1));
      localparam logic signed [RESULT_BITS-1:0] HIGHEST = RESULT_BITS'((1 << (INTERP_BITS - 1)) - 1);
      localparam logic signed [RESULT_BITS-1:0] LOWEST = -RESULT_BITS'(1 << (INTERP_BITS - 1));

      logic signed [RESULT_BITS-1:0] result;

      // Fold the rounding half into the last step. Flooring by 2^12 and then by 2^10 equals flooring by 2^22.
      assign total = product + ((addend + HALF) <<< MU_FRACTION_BITS);
      assign result = RESULT_BITS'(total >>> SHIFT);

      // Saturate the result
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          interpolated <= '0;
        end else if (result > HIGHEST) begin
          interpolated <= INTERP_BITS'(HIGHEST);
        end else if (result < LOWEST) begin
          interpolated <= INTERP_BITS'(LOWEST);
        end else begin
          interpolated <= INTERP_BITS'(result);
        end
      end
    end
  end

endmodule
