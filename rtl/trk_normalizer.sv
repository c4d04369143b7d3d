// Normalizer and weight registers
module trk_normalizer (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic [3:0] acc_valid,
  input  logic [3:0][175:0] acc_data,
  input  logic [3:0][47:0] acc_energy,
  input  logic isolation_seen,
  input  logic load_request,
  input  logic [15:0][19:0] load_weights,
  input  logic hold,
  output logic [319:0] wgt_data,
  output logic wgt_update,
  output logic zero_energy_event,
  output logic weight_update_event,
  output logic result_cancel_event
);

  // Lanes and passes
  localparam int LANES = 2;
  localparam int PASSES = 16;

  // Steps of a result in flight
  localparam logic [4:0] STEP_SEED = 5'd1;
  localparam logic [4:0] STEP_PRODUCT = 5'd2;
  localparam logic [4:0] STEP_REFINE = 5'd3;
  localparam logic [4:0] STEP_COMMIT = STEP_REFINE + 5'(PASSES) + 5'd1;

  localparam logic [319:0] WEIGHT_RESET = {16{20'd128}};

  // Shift S left toward bit 21, saturating where the weight saturates anyway
  function automatic logic signed [21:0] prescaled(logic signed [21:0] value, logic [4:0] amount);
    logic signed [40:0] wide;
    wide = 41'(value) <<< amount;
    if (wide > 41'sd2097151) begin
      return 22'sh1FFFFF;
    end else if (wide < -41'sd2097152) begin
      return 22'sh200000;
    end
    return wide[21:0];
  endfunction

  logic gather;
  logic mismatch;
  logic [4:0] step;
  logic busy;
  logic abort;
  logic zero;
  logic finish;
  logic lost;
  logic doomed;
  logic zero_result;
  logic commit;
  logic held;
  logic discard;
  logic cancel_carry;
  logic [49:0] energy;
  logic [4:0] seed_prescale;
  logic [2:0] seed_postscale;
  logic [31:0] mantissa;
  logic [15:0] seed_value;
  logic [15:0] seed_square;
  logic [4:0] prescale;
  logic [2:0] postscale;
  logic [15:0] seed;
  logic [15:0] multiplier;
  logic clk_energy;
  logic clk_seed;
  logic clk_multiplier;
  logic clk_lane;
  logic clk_weight;
  logic signed [21:0] sums [LANES][PASSES];
  logic signed [21:0] in_phase;
  logic signed [21:0] quadrature;
  logic signed [21:0] first_operand;
  logic signed [21:0] second_operand;
  logic [17:0] ratio_high;
  logic [18:0] ratio_low;
  logic [27:0] ratio_tail;
  logic carry;
  logic [15:0] refined;
  logic [LANES-1:0][PASSES-1:0][9:0] result;
  logic [15:0][19:0] result_weights;

  // Gather the four partitions
  assign gather = &acc_valid;
  assign mismatch = |acc_valid && !gather;

  // Decide the fate of the result in flight
  assign busy = step != 5'd0;

  // Abandon the result in flight at any acc_valid, since the partitions then no longer hold its running sums
  assign abort = busy && |acc_valid;
  assign zero = step == STEP_SEED && energy == '0;
  assign finish = zero || step == STEP_COMMIT;
  assign lost = doomed || isolation_seen || abort;
  assign zero_result = zero && !lost;
  assign held = step == STEP_COMMIT && !lost && !load_request && hold;
  assign commit = step == STEP_COMMIT && !lost && !load_request && !hold;
  assign discard = abort || (finish && !zero_result && !commit && !held);

  // Step through the schedule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      doomed <= 1'b0;
    end else begin
      if (gather) begin
        step <= STEP_SEED;
      end else if (finish || abort) begin
        step <= '0;
      end else if (busy) begin
        step <= step + 5'd1;
      end
      doomed <= gather ? isolation_seen : busy && (doomed || isolation_seen);
    end
  end

  // Report the events, spreading two discards of one cycle over two pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_cancel_event <= 1'b0;
      cancel_carry <= 1'b0;
      zero_energy_event <= 1'b0;
      weight_update_event <= 1'b0;
      wgt_update <= 1'b0;
    end else begin
      result_cancel_event <= mismatch || discard || cancel_carry;
      cancel_carry <= (mismatch && discard) || (cancel_carry && (mismatch || discard));
      zero_energy_event <= zero_result;
      weight_update_event <= commit;
      wgt_update <= commit || load_request;
    end
  end

  // Gate the pipeline clocks
  trk_clock_gate u_gate_energy (
    .clk      (clk),
    .enable   (gather),
    .test_mode(test_mode),
    .gated_clk(clk_energy)
  );

  trk_clock_gate u_gate_seed (
    .clk      (clk),
    .enable   (step == STEP_SEED),
    .test_mode(test_mode),
    .gated_clk(clk_seed)
  );

  trk_clock_gate u_gate_multiplier (
    .clk      (clk),
    .enable   (step == STEP_SEED || step == STEP_PRODUCT || step == STEP_REFINE),
    .test_mode(test_mode),
    .gated_clk(clk_multiplier)
  );

  trk_clock_gate u_gate_lane (
    .clk      (clk),
    .enable   (busy),
    .test_mode(test_mode),
    .gated_clk(clk_lane)
  );

  // Hold the weight gate open in reset, so that a reset without a falling edge still reaches the weights
  trk_clock_gate u_gate_weight (
    .clk      (clk),
    .enable   (commit || load_request || !rst_n),
    .test_mode(test_mode),
    .gated_clk(clk_weight)
  );

  // Sum the energies
  always_ff @(posedge clk_energy or negedge rst_n) begin
    if (!rst_n) begin
      energy <= '0;
    end else begin
      energy <= 50'(acc_energy[0]) + 50'(acc_energy[1]) + 50'(acc_energy[2]) + 50'(acc_energy[3]);
    end
  end

  // Seed the reciprocal square root
  trk_norm_seed u_seed (
    .energy     (energy),
    .prescale   (seed_prescale),
    .postscale  (seed_postscale),
    .mantissa   (mantissa),
    .seed       (seed_value),
    .seed_square(seed_square)
  );

  always_ff @(posedge clk_seed or negedge rst_n) begin
    if (!rst_n) begin
      prescale <= '0;
      postscale <= '0;
      seed <= '0;
    end else begin
      prescale <= seed_prescale;
      postscale <= seed_postscale;
      seed <= seed_value;
    end
  end

  // Feed a, then y0, then y1 to the lanes
  always_ff @(posedge clk_multiplier or negedge rst_n) begin
    if (!rst_n) begin
      multiplier <= '0;
    end else if (step == STEP_SEED) begin
      multiplier <= seed_square;
    end else if (step == STEP_PRODUCT) begin
      multiplier <= seed;
    end else begin
      multiplier <= refined;
    end
  end

  // Read the running sums where the partitions hold them, I for the first lane and Q for the second
  for (genvar lane = 0; lane < LANES; lane++) begin : g_sum
    for (genvar element = 0; element < PASSES; element++) begin : g_element
      assign sums[lane][element] = acc_data[element / 4][44 * (element % 4) + 22 * lane +: 22];
    end
  end

  // Choose the running sums of the next pass
  always_comb begin
    in_phase = sums[0][0];
    quadrature = sums[1][0];
    for (int pass = 1; pass < PASSES; pass++) begin
      if (step == STEP_REFINE + 5'(pass)) begin
        in_phase = sums[0][pass];
        quadrature = sums[1][pass];
      end
    end
  end

  // Scale them, or feed the halves of m and then the upper part of b
  always_comb begin
    first_operand = prescaled(in_phase, prescale);
    second_operand = prescaled(quadrature, prescale);
    if (step == STEP_SEED) begin
      first_operand = {1'b0, mantissa[31:11]};
      second_operand = {11'b0, mantissa[10:0]};
    end
    if (step == STEP_PRODUCT) begin
      second_operand = {4'b0, ratio_high};
    end
  end

  // Carry into bit 30 of m a from its lower half, which the second lane holds negated
  assign carry = ({1'b0, ratio_low, 11'b0} - 31'(signed'(ratio_tail))) >= 31'h4000_0000;

  // Scale I with the lane that forms the upper half of m a
  trk_norm_lane #(
    .NEGATE      (1'b0),
    .REFINE      (1'b0),
    .SCALAR_LOW  (19),
    .SCALAR_WIDTH(18),
    .REMAINDER   (19),
    .DEPTH       (PASSES - 1)
  ) u_lane_in_phase (
    .clk         (clk_lane),
    .rst_n       (rst_n),
    .operand_next(first_operand),
    .multiplier  (multiplier),
    .refine      (1'b0),
    .carry       (1'b0),
    .postscale   (postscale),
    .scalar      (ratio_high),
    .remainder   (ratio_low),
    .weight      (result[0][0]),
    .staged      (result[0][PASSES-1:1])
  );

  // Scale Q with the negating lane, which also forms the lower half of m a and takes the Newton step
  trk_norm_lane #(
    .NEGATE      (1'b1),
    .REFINE      (1'b1),
    .SCALAR_LOW  (17),
    .SCALAR_WIDTH(16),
    .REMAINDER   (28),
    .DEPTH       (PASSES - 1)
  ) u_lane_quadrature (
    .clk         (clk_lane),
    .rst_n       (rst_n),
    .operand_next(second_operand),
    .multiplier  (multiplier),
    .refine      (step == STEP_REFINE),
    .carry       (carry),
    .postscale   (postscale),
    .scalar      (refined),
    .remainder   (ratio_tail),
    .weight      (result[1][0]),
    .staged      (result[1][PASSES-1:1])
  );

  // Place I and Q of each element, the last pass first
  for (genvar element = 0; element < 16; element++) begin : g_element
    assign result_weights[element] = {result[1][PASSES-1-element], result[0][PASSES-1-element]};
  end

  // Load or commit the weights
  always_ff @(posedge clk_weight or negedge rst_n) begin
    if (!rst_n) begin
      wgt_data <= WEIGHT_RESET;
    end else begin
      wgt_data <= load_request ? load_weights : result_weights;
    end
  end

  // Check the invariants at clock edges once reset has acted
  // Sampled at edges rather than combinationally, so that a random start
  // state before the first reset is never judged.
  a_commit: assert property (@(posedge clk) disable iff (!rst_n) !weight_update_event || wgt_update);

  // Steps stay within the schedule
  a_step: assert property (@(posedge clk) disable iff (!rst_n) step <= STEP_COMMIT);

  // One Newton step keeps y1 in its range
  a_refined: assert property (@(posedge clk) disable iff (!rst_n)
    step <= STEP_REFINE || (multiplier >= 16'd32767 && multiplier <= 16'd65513));

endmodule
