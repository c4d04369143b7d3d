// Saturating event counter
module trk_core_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        event_pulse,
  output logic [15:0] count
);

  logic count_clk;

  // Every gate here also runs in reset, so that a simulation that starts in reset clears the registers behind it
  // Stop at all ones
  trk_clock_gate u_count_gate (
    .clk      (clk),
    .enable   ((event_pulse & ~&count) | ~rst_n),
    .test_mode(test_mode),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 16'd1;
    end
  end

endmodule
