// Window scheduler
module trk_core_scheduler
  import trk_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic [78:0]         estimate,
  input  logic                open_frame,
  input  logic [4:0]          pilot_blocks,
  input  logic                abandon,
  input  logic                restart,
  input  logic                write_slot,
  input  logic [23:0]         sample_count,
  input  logic [8:0]          age_limit_next,
  input  logic                code_loading,
  input  logic                code_done,
  input  logic                generator_ready,
  output logic                window_busy,
  output logic                frame_open,
  output logic                generator_load,
  output logic [15:0]         generator_phase,
  output logic [14:0]         generator_target,
  output logic [19:0]         frame_frequency,
  output logic [6:0]          frame_code,
  output logic                read_now,
  output logic [ROW_BITS-1:0] read_row,
  output logic                read_first,
  output logic                read_last,
  output logic [MU_BITS-1:0]  read_mu,
  output logic                reference,
  output logic                window_drop_event,
  output logic                window_done_event
);

  localparam int HEADER_LAST = 2 * (HEADER_SYMBOLS - 1) + TAPS - 1;
  localparam int PILOT_LAST = 2 * (PILOT_SYMBOLS - 1) + TAPS - 1;
  localparam int FIRST_REFERENCE = TAPS - 1;
  localparam logic [13:0] FIRST_PILOT_HALF = 14'd765;
  localparam logic [13:0] PILOT_SPACING_HALF = 14'd738;

  typedef enum logic [2:0] {
    IDLE,
    COMPUTE,
    SETTLE,
    WAIT,
    READ
  } state_t;

  state_t      state_q;
  state_t      state_d;
  logic [78:0] frame_q;
  logic [4:0]  frame_pilots_q;
  logic        frame_clk;
  logic [23:0] frame_position;
  logic        head_pilot_q;
  logic [4:0]  head_index_q;
  logic [13:0] head_half_d_q;
  logic [23:0] head_start_q;
  logic [7:0]  head_last;
  logic        head_clk;
  logic        step_clk;
  logic        read_clk;
  logic [23:0] window_base;
  logic [23:0] header_start;
  logic        complete_q;
  logic        too_old_q;
  logic [23:0] age;
  logic        ahead;
  logic        aged;
  logic [8:0]  read_row_q;
  logic [7:0]  read_index_q;
  logic        pending_q;
  logic        cancel;
  logic        loading_drop;
  logic        can_start;
  logic        decide;
  logic        drop;
  logic        start;
  logic        done;
  logic        advance;
  logic        more_windows;

  // Every gate here also runs in reset, so that a simulation that starts in reset clears the registers behind it
  // Hold the frame
  trk_clock_gate u_frame_gate (
    .clk      (clk),
    .enable   (open_frame | ~rst_n),
    .test_mode(test_mode),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_q <= '0;
      frame_pilots_q <= '0;
    end else begin
      frame_q <= estimate;
      frame_pilots_q <= pilot_blocks;
    end
  end

  assign frame_position = frame_q[23:0];
  assign frame_frequency = frame_q[43:24];
  assign read_mu = frame_q[71:60];
  assign frame_code = frame_q[78:72];

  // Place the head window, the header straight from the estimate and a pilot window from the frame
  assign header_start = estimate[23:0] - 24'(TAPS_LEFT);
  assign window_base = frame_position + {8'd0, head_half_d_q, 2'd0};

  trk_clock_gate u_head_gate (
    .clk      (clk),
    .enable   (open_frame | (state_q == COMPUTE) | ~rst_n),
    .test_mode(test_mode),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_start_q <= '0;
    end else if (open_frame) begin
      head_start_q <= header_start;
    end else begin
      head_start_q <= window_base - 24'(TAPS_LEFT);
    end
  end

  // Check that the rows are complete and young enough for the count after this edge, one more in a write slot
  assign age = sample_count - head_start_q;
  assign ahead = age[23];
  assign aged = age[23:9] != '0;
  assign head_last = 8'(head_pilot_q ? PILOT_LAST : HEADER_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete_q <= 1'b0;
      too_old_q <= 1'b0;
    end else if (write_slot) begin
      complete_q <= ~ahead & (age >= 24'(head_last));
      too_old_q <= aged | (age[8:0] >= age_limit_next);
    end else begin
      complete_q <= ~ahead & (age > 24'(head_last));
      too_old_q <= aged | (age[8:0] > age_limit_next);
    end
  end

  assign loading_drop = head_pilot_q & code_loading & complete_q;
  assign can_start = complete_q & generator_ready & ~pending_q & ~(head_pilot_q & code_loading);

  // Step the frame's windows, holding d / 2 as every d is even
  assign cancel = abandon | restart;
  assign decide = (state_q == WAIT) & ~open_frame & ~cancel;
  assign drop = decide & (loading_drop | (can_start & too_old_q));
  assign start = decide & can_start & ~too_old_q;
  assign done = read_now & read_last;
  assign advance = drop | done;
  assign more_windows = head_index_q < frame_pilots_q;

  always_comb begin
    state_d = state_q;
    if (state_q == COMPUTE) begin
      state_d = SETTLE;
    end
    if (state_q == SETTLE) begin
      state_d = WAIT;
    end
    if (start) begin
      state_d = READ;
    end
    if (advance) begin
      state_d = more_windows ? COMPUTE : IDLE;
    end
    if (open_frame) begin
      state_d = SETTLE;
    end
    if (cancel) begin
      state_d = IDLE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      state_q <= state_d;
    end
  end

  // Step the head window
  trk_clock_gate u_step_gate (
    .clk      (clk),
    .enable   (open_frame | (advance & more_windows) | ~rst_n),
    .test_mode(test_mode),
    .gated_clk(step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_pilot_q <= 1'b0;
      head_index_q <= '0;
      head_half_d_q <= '0;
    end else if (open_frame) begin
      head_pilot_q <= 1'b0;
      head_index_q <= '0;
      head_half_d_q <= '0;
    end else begin
      head_pilot_q <= 1'b1;
      head_index_q <= head_index_q + 5'd1;
      head_half_d_q <= head_pilot_q ? head_half_d_q + PILOT_SPACING_HALF : FIRST_PILOT_HALF;
    end
  end

  // Read one row a cycle outside the write slot
  assign read_now = (state_q == READ) & ~write_slot & ~cancel;
  assign read_row = read_row_q;
  assign read_first = read_index_q == 8'd0;
  assign read_last = read_index_q == head_last;
  assign reference = read_now & (read_index_q >= 8'(FIRST_REFERENCE)) & (read_index_q[0] == 1'(FIRST_REFERENCE));

  trk_clock_gate u_read_gate (
    .clk      (clk),
    .enable   (start | read_now | ~rst_n),
    .test_mode(test_mode),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_row_q <= '0;
      read_index_q <= '0;
    end else if (start) begin
      read_row_q <= head_start_q[ROW_BITS-1:0];
      read_index_q <= '0;
    end else begin
      read_row_q <= read_row_q + 9'd1;
      read_index_q <= read_index_q + 8'd1;
    end
  end

  // Restart the generator for a new frame, or after a code load outside a window
  assign generator_load = open_frame | (pending_q & (state_q != IDLE) & (state_q != READ));
  assign generator_phase = open_frame ? estimate[59:44] : frame_q[59:44];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= (state_q != IDLE) & (pending_q | code_done) & ~generator_load;
    end
  end

  // Count the window outcomes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_drop_event <= 1'b0;
      window_done_event <= 1'b0;
    end else begin
      window_drop_event <= drop;
      window_done_event <= done;
    end
  end

  assign window_busy = state_q == READ;
  assign frame_open = state_q != IDLE;
  assign generator_target = {head_half_d_q, 1'b0};

endmodule
