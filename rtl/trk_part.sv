// Tracker partition
module trk_part
  import trk_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         smp_valid,
  input  logic [1:0]   smp_beat,
  input  logic [15:0]  smp_data,
  input  logic [8:0]   smp_row,
  input  logic         rd_en,
  input  logic [8:0]   rd_row,
  input  logic         rd_first,
  input  logic         rd_last,
  input  logic [11:0]  win_mu,
  input  logic         ref_valid,
  input  logic [19:0]  ref_data,
  output logic         acc_valid,
  output logic [175:0] acc_data,
  output logic [47:0]  acc_energy,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // A header symbol adds two products of at most 2^18 to each sum.
  localparam int ACC_BITS = (INTERP_BITS - 1) + (REF_BITS - 1) + $clog2(2 * HEADER_SYMBOLS) + 1;

  // Stages count from the one that forms v(T - 1)
  localparam int CORRELATOR_STAGE = TAPS;

  logic                   reset_n;

  logic                   smp_valid_q;
  logic [1:0]             smp_beat_q;
  logic [15:0]            smp_data_q;
  logic [ROW_BITS-1:0]    smp_row_q;
  logic                   rd_en_q;
  logic [ROW_BITS-1:0]    rd_row_q;
  logic                   rd_first_q;
  logic                   rd_last_q;
  logic [MU_BITS-1:0]     win_mu_q;
  logic                   ref_valid_q;
  logic [2*REF_BITS-1:0]  ref_data_q;

  logic                   first_pending;
  logic [2:0]             token_valid;
  logic [2:0]             token_first;
  logic [2:0]             token_last;
  logic [CORRELATOR_STAGE:0] pass_valid;
  logic [CORRELATOR_STAGE:0] pass_quadrature;
  logic [CORRELATOR_STAGE:0] pass_first;
  logic [CORRELATOR_STAGE:0] pass_last;
  logic [MU_BITS-1:0]     mu_window;
  logic [MU_BITS-1:0]     mu_active;

  logic                   row_clk;
  logic                   token_clk;
  logic                   pass_clk;

  logic [TAPS-1:0][63:0]  rows;
  logic                   lanes_clk;
  logic                   capture_clk;
  logic [ELEMENTS-1:0][INTERP_BITS-1:0] interpolated;
  logic [ELEMENTS-1:0][ACC_BITS-1:0] sum_in_phase;
  logic [ELEMENTS-1:0][ACC_BITS-1:0] sum_quadrature;
  logic                   block_end;
  logic [ELEMENTS-1:0][2*SUM_BITS-1:0] running_sums;
  logic                   square_valid;
  logic                   square_first;
  logic [2:0]             square_index;
  logic                   result_ready;
  logic [ENERGY_BITS-1:0] energy;
  logic                   result_clk;
  logic                   window_open;
  logic [ROW_BITS-1:0]    next_row;

  // Synchronize the reset
  trk_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst_n_out(reset_n)
  );

  // Register the inputs
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      smp_valid_q <= 1'b0;
      smp_beat_q <= '0;
      smp_data_q <= '0;
      smp_row_q <= '0;
      rd_en_q <= 1'b0;
      rd_first_q <= 1'b0;
      rd_last_q <= 1'b0;
      win_mu_q <= '0;
      ref_valid_q <= 1'b0;
      ref_data_q <= '0;
    end else begin
      smp_valid_q <= smp_valid;
      smp_beat_q <= smp_beat;
      smp_data_q <= smp_data;
      smp_row_q <= smp_row;
      rd_en_q <= rd_en;
      rd_first_q <= rd_first;
      rd_last_q <= rd_last;
      win_mu_q <= win_mu;
      ref_valid_q <= ref_valid;
      ref_data_q <= ref_data;
    end
  end

  // Take the read row only with its strobe
  // The row is read only in the cycle after the strobe, so the register holds between reads.
  trk_clock_gate u_row_gate (
    .clk      (clk),
    .enable   (rd_en),
    .test_mode(test_mode),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk or negedge reset_n) begin
    if (!reset_n) begin
      rd_row_q <= '0;
    end else begin
      rd_row_q <= rd_row;
    end
  end

  // Pack and buffer samples
  trk_part_buffer u_buffer (
    .clk      (clk),
    .rst_n    (reset_n),
    .test_mode(test_mode),
    .smp_valid(smp_valid_q),
    .smp_beat (smp_beat_q),
    .smp_data (smp_data_q),
    .smp_row  (smp_row_q),
    .rd_en    (rd_en_q),
    .rd_row   (rd_row_q),
    .rows     (rows)
  );

  // Mark the window's first reference
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_pending <= 1'b0;
    end else if (rd_first_q) begin
      first_pending <= 1'b1;
    end else if (ref_valid_q) begin
      first_pending <= 1'b0;
    end
  end

  // Align references with their last row
  // The flags shift only while a reference is in flight, and first and last flags only stand beside a valid one.
  trk_clock_gate u_token_gate (
    .clk      (clk),
    .enable   (ref_valid_q || (|token_valid)),
    .test_mode(test_mode),
    .gated_clk(token_clk)
  );

  always_ff @(posedge token_clk or negedge reset_n) begin
    if (!reset_n) begin
      token_valid <= '0;
      token_first <= '0;
      token_last <= '0;
    end else begin
      token_valid <= {token_valid[1:0], ref_valid_q};
      token_first <= {token_first[1:0], ref_valid_q && first_pending};
      token_last <= {token_last[1:0], ref_valid_q && rd_last_q};
    end
  end

  // Run I, then Q, through each stage
  assign pass_valid[0] = token_valid[1] || token_valid[2];
  assign pass_quadrature[0] = token_valid[2];
  assign pass_first[0] = token_first[1] || token_first[2];
  assign pass_last[0] = token_last[1] || token_last[2];

  trk_clock_gate u_pass_gate (
    .clk      (clk),
    .enable   (|pass_valid),
    .test_mode(test_mode),
    .gated_clk(pass_clk)
  );

  always_ff @(posedge pass_clk or negedge reset_n) begin
    if (!reset_n) begin
      pass_valid[CORRELATOR_STAGE:1] <= '0;
      pass_quadrature[CORRELATOR_STAGE:1] <= '0;
      pass_first[CORRELATOR_STAGE:1] <= '0;
      pass_last[CORRELATOR_STAGE:1] <= '0;
    end else begin
      pass_valid[CORRELATOR_STAGE:1] <= pass_valid[CORRELATOR_STAGE-1:0];
      pass_quadrature[CORRELATOR_STAGE:1] <= pass_quadrature[CORRELATOR_STAGE-1:0];
      pass_first[CORRELATOR_STAGE:1] <= pass_first[CORRELATOR_STAGE-1:0];
      pass_last[CORRELATOR_STAGE:1] <= pass_last[CORRELATOR_STAGE-1:0];
    end
  end

  // Switch mu when the window's first symbol enters the Horner steps. The previous window's last symbol has left
  // them by then, even when the windows are back to back.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      mu_window <= '0;
      mu_active <= '0;
    end else begin
      if (rd_first_q) begin
        mu_window <= win_mu_q;
      end
      if (token_first[1]) begin
        mu_active <= mu_window;
      end
    end
  end

  // Interpolate each element
  trk_clock_gate u_lanes_gate (
    .clk      (clk),
    .enable   (|pass_valid[CORRELATOR_STAGE-1:0]),
    .test_mode(test_mode),
    .gated_clk(lanes_clk)
  );

  trk_clock_gate u_capture_gate (
    .clk      (clk),
    .enable   (token_valid[1]),
    .test_mode(test_mode),
    .gated_clk(capture_clk)
  );

  for (genvar element = 0; element < ELEMENTS; element++) begin : g_lane
    logic [TAPS-1:0][SAMPLE_BITS-1:0] in_phase_samples;
    logic [TAPS-1:0][SAMPLE_BITS-1:0] quadrature_samples;

    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      assign in_phase_samples[tap] = rows[tap][16*element +: SAMPLE_BITS];
      assign quadrature_samples[tap] = rows[tap][16*element + SAMPLE_BITS +: SAMPLE_BITS];
    end

    trk_part_lane u_lane (
      .clk               (lanes_clk),
      .capture_clk       (capture_clk),
      .rst_n             (reset_n),
      .quadrature        (pass_quadrature[0]),
      .in_phase_samples  (in_phase_samples),
      .quadrature_samples(quadrature_samples),
      .mu                (mu_active),
      .interpolated      (interpolated[element])
    );
  end

  // Correlate with the reference
  trk_part_correlator #(
    .ACC_BITS(ACC_BITS)
  ) u_correlator (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_mode      (test_mode),
    .ref_valid      (ref_valid_q),
    .ref_data       (ref_data_q),
    .next_valid     (pass_valid[CORRELATOR_STAGE-1]),
    .next_quadrature(pass_quadrature[CORRELATOR_STAGE-1]),
    .pass_valid     (pass_valid[CORRELATOR_STAGE]),
    .pass_quadrature(pass_quadrature[CORRELATOR_STAGE]),
    .pass_first     (pass_first[CORRELATOR_STAGE]),
    .interpolated   (interpolated),
    .sum_in_phase   (sum_in_phase),
    .sum_quadrature (sum_quadrature)
  );

  // End the block after the last Q pass
  assign block_end = pass_valid[CORRELATOR_STAGE] && pass_quadrature[CORRELATOR_STAGE] && pass_last[CORRELATOR_STAGE];

  // Smooth the block sums
  trk_part_smoother #(
    .ACC_BITS(ACC_BITS)
  ) u_smoother (
    .clk           (clk),
    .rst_n         (reset_n),
    .test_mode     (test_mode),
    .block_end     (block_end),
    .sum_in_phase  (sum_in_phase),
    .sum_quadrature(sum_quadrature),
    .running_sums  (running_sums),
    .square_valid  (square_valid),
    .square_first  (square_first),
    .square_index  (square_index),
    .result_ready  (result_ready)
  );

  // Sum the energy
  trk_part_energy u_energy (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
    .running_sums(running_sums),
    .square_valid(square_valid),
    .square_first(square_first),
    .square_index(square_index),
    .energy      (energy)
  );

  // Register the outputs
  trk_clock_gate u_result_gate (
    .clk      (clk),
    .enable   (result_ready),
    .test_mode(test_mode),
    .gated_clk(result_clk)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= result_ready;
    end
  end

  always_ff @(posedge result_clk or negedge reset_n) begin
    if (!reset_n) begin
      acc_data <= '0;
      acc_energy <= '0;
    end else begin
      acc_data <= running_sums;
      acc_energy <= energy;
    end
  end

  // Leave the scan chains to stitching
  assign scan_out = '0;

  // Track reads for the assertions
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      window_open <= 1'b0;
      next_row <= '0;
    end else if (rd_en_q) begin
      window_open <= !rd_last_q;
      next_row <= rd_row_q + 1'b1;
    end
  end

  // Check the rules that the top keeps
  a_read_apart_from_write: assert property (
    @(posedge clk) disable iff (!reset_n)
    !(rd_en_q && smp_valid_q && smp_beat_q == 2'd3)
  );

  a_rows_consecutive: assert property (
    @(posedge clk) disable iff (!reset_n)
    !rd_en_q || rd_first_q || (window_open && rd_row_q == next_row)
  );

  a_reference_with_read: assert property (
    @(posedge clk) disable iff (!reset_n)
    !ref_valid_q || rd_en_q
  );

endmodule
