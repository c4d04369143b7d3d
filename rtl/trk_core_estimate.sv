// Estimate entry
module trk_core_estimate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [78:0] est_data,
  input  logic        est_valid,
  output logic        est_ready,
  input  logic        window_busy,
  input  logic        abandon,
  input  logic        restart,
  input  logic        stream_started,
  input  logic        parts_up,
  output logic [78:0] estimate,
  output logic        open_frame,
  output logic        timed_take,
  output logic        accept_event,
  output logic        drop_stream_event,
  output logic        drop_off_event
);

  logic full_q;
  logic accept;
  logic take;
  logic restart_drop;
  logic entry_clk;

  // Take the entry when no window is read
  assign accept = est_valid & est_ready;
  assign take = full_q & ~window_busy & ~abandon & ~restart;
  assign restart_drop = full_q & restart;
  assign open_frame = take & stream_started & parts_up;
  assign timed_take = take & stream_started;

  // Hold one estimate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_q <= 1'b0;
    end else begin
      full_q <= accept | (full_q & ~take & ~restart_drop);
    end
  end

  // Ready only out of reset, as rst_n is the synchronized reset
  assign est_ready = rst_n & ~full_q;

  // Every gate here also runs in reset, so that a simulation that starts in reset clears the registers behind it
  trk_clock_gate u_entry_gate (
    .clk      (clk),
    .enable   (accept | ~rst_n),
    .test_mode(test_mode),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate <= '0;
    end else begin
      estimate <= est_data;
    end
  end

  // Count the outcome
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_event <= 1'b0;
      drop_stream_event <= 1'b0;
      drop_off_event <= 1'b0;
    end else begin
      accept_event <= open_frame;
      drop_stream_event <= restart_drop | (take & ~stream_started);
      drop_off_event <= take & stream_started & ~parts_up;
    end
  end

endmodule
