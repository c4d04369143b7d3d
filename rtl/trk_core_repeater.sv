// Partition input registers
module trk_core_repeater
  import trk_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                beat_valid,
  input  logic [1:0]          beat,
  input  logic [15:0]         beat_data,
  input  logic [ROW_BITS-1:0] beat_row,
  input  logic                read_now,
  input  logic [ROW_BITS-1:0] read_row,
  input  logic                read_first,
  input  logic                read_last,
  input  logic [MU_BITS-1:0]  read_mu,
  input  logic                reference,
  input  logic [19:0]         reference_data,
  output logic                smp_valid,
  output logic [1:0]          smp_beat,
  output logic [15:0]         smp_data,
  output logic [ROW_BITS-1:0] smp_row,
  output logic                rd_en,
  output logic                rd_first,
  output logic                rd_last,
  output logic [ROW_BITS-1:0] rd_row,
  output logic [MU_BITS-1:0]  win_mu,
  output logic                ref_valid,
  output logic [19:0]         ref_data
);

  logic read_clk;
  logic reference_clk;

  // Copy the beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_beat <= 2'd0;
      smp_data <= '0;
      smp_row <= '0;
      rd_en <= 1'b0;
      ref_valid <= 1'b0;
    end else begin
      smp_valid <= beat_valid;
      smp_beat <= beat;
      smp_data <= beat_data;
      smp_row <= beat_row;
      rd_en <= read_now;
      ref_valid <= reference;
    end
  end

  // Every gate here also runs in reset, so that a simulation that starts in reset clears the registers behind it
  // Hold the read fields between reads, which keeps the row sequence visible at the pins
  trk_clock_gate u_read_gate (
    .clk      (clk),
    .enable   (read_now | ~rst_n),
    .test_mode(test_mode),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_row <= '0;
      rd_first <= 1'b0;
      rd_last <= 1'b0;
      win_mu <= '0;
    end else begin
      rd_row <= read_row;
      rd_first <= read_first;
      rd_last <= read_last;
      win_mu <= read_mu;
    end
  end

  // Hold the reference between symbols
  trk_clock_gate u_reference_gate (
    .clk      (clk),
    .enable   (reference | ~rst_n),
    .test_mode(test_mode),
    .gated_clk(reference_clk)
  );

  always_ff @(posedge reference_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_data <= '0;
    end else begin
      ref_data <= reference_data;
    end
  end

endmodule
