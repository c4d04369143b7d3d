// Timing slip check
module trk_core_slip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        check,
  input  logic        restart,
  input  logic [23:0] position,
  input  logic [11:0] mu,
  input  logic [14:0] symbol_pairs,
  input  logic        length_known,
  output logic        slip_event
);

  localparam logic [35:0] SLIP_LIMIT = 36'd512;

  logic        check_q;
  logic [35:0] timing_q;
  logic [14:0] symbol_pairs_q;
  logic        length_known_q;
  logic        known_q;
  logic [35:0] lowest_q;
  logic [35:0] offset;
  logic        in_range;
  logic        capture_clk;
  logic        compare_clk;

  // Every gate here also runs in reset, so that a simulation that starts in reset clears the registers behind it
  // Capture 4096 position + mu and the frame length of each header
  trk_clock_gate u_capture_gate (
    .clk      (clk),
    .enable   (check | ~rst_n),
    .test_mode(test_mode),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_q <= '0;
      symbol_pairs_q <= '0;
      length_known_q <= 1'b0;
    end else begin
      timing_q <= {position, mu};
      symbol_pairs_q <= symbol_pairs;
      length_known_q <= length_known;
    end
  end

  // Compare with the previous header plus 8192 times its length, less the limit
  assign offset = timing_q - lowest_q;
  assign in_range = (offset[35:10] == '0) | (offset == 2 * SLIP_LIMIT);

  trk_clock_gate u_compare_gate (
    .clk      (clk),
    .enable   (check_q | ~rst_n),
    .test_mode(test_mode),
    .gated_clk(compare_clk)
  );

  always_ff @(posedge compare_clk or negedge rst_n) begin
    if (!rst_n) begin
      lowest_q <= '0;
    end else begin
      lowest_q <= timing_q + {7'd0, symbol_pairs_q, 14'd0} - SLIP_LIMIT;
    end
  end

  // Forget the previous header at a restart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_q <= 1'b0;
      known_q <= 1'b0;
      slip_event <= 1'b0;
    end else begin
      check_q <= check;
      slip_event <= check_q & known_q & ~in_range;
      if (restart) begin
        known_q <= 1'b0;
      end else if (check_q) begin
        known_q <= length_known_q;
      end
    end
  end

endmodule
