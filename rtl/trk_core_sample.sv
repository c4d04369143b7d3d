// Sample stream input
module trk_core_sample
  import trk_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [63:0]         smp_data,
  input  logic                smp_valid,
  input  logic                parts_up,
  output logic                restart,
  output logic                write_slot,
  output logic                stream_started,
  output logic [23:0]         sample_count,
  output logic [8:0]          age_limit_next,
  output logic                beat_valid,
  output logic [1:0]          beat,
  output logic [ROW_BITS-1:0] beat_row,
  output logic [63:0]         beat_data
);

  localparam logic [8:0] AGE_MAX = 9'd500;

  logic        valid_q;
  logic [63:0] data_q;
  logic        valid_before_q;
  logic [1:0]  beat_count_q;
  logic [23:0] sample_count_q;
  logic        started_q;
  logic        sample_up_q;
  logic [8:0]  age_limit_q;
  logic [23:0] count_next;
  logic [8:0]  limit_next;

  // Register the pins
  // These flops have no reset, so they follow the pins through a reset. A
  // stream that runs on through rst_n then shows no start, and one that the
  // DDC bank held low during the reset starts at its first beat.
  always_ff @(posedge clk) begin
    valid_q <= smp_valid;
    data_q <= smp_data;
    valid_before_q <= valid_q;
  end

  // Number the beat
  assign restart = valid_q & ~valid_before_q;
  assign beat = restart ? 2'd0 : beat_count_q;
  assign beat_row = restart ? '0 : sample_count_q[ROW_BITS-1:0];
  assign beat_valid = valid_q;
  assign beat_data = data_q;
  assign write_slot = valid_q & (beat == 2'd3);

  // Count beats and sample times
  always_comb begin
    count_next = sample_count_q;
    if (restart) begin
      count_next = '0;
    end else if (write_slot) begin
      count_next = sample_count_q + 24'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count_q <= 2'd0;
      sample_count_q <= '0;
      started_q <= 1'b0;
    end else begin
      if (valid_q) begin
        beat_count_q <= beat + 2'd1;
      end
      sample_count_q <= count_next;
      if (restart) begin
        started_q <= 1'b1;
      end
    end
  end

  // Limit a window's age to 500, and to the sample times written since the last start or power-up
  always_comb begin
    limit_next = age_limit_q;
    if (restart || !parts_up) begin
      limit_next = '0;
    end else if (write_slot) begin
      if (!sample_up_q) begin
        limit_next = '0;
      end else if (age_limit_q != AGE_MAX) begin
        limit_next = age_limit_q + 9'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_up_q <= 1'b0;
      age_limit_q <= '0;
    end else begin
      if (valid_q && beat == 2'd0) begin
        sample_up_q <= parts_up;
      end else if (!parts_up) begin
        sample_up_q <= 1'b0;
      end
      age_limit_q <= limit_next;
    end
  end

  assign stream_started = started_q;
  assign sample_count = sample_count_q;
  assign age_limit_next = limit_next;

endmodule
