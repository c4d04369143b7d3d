// Partition result capture
module trk_core_gather (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic [3:0]        acc_valid,
  input  logic [3:0][175:0] acc_data,
  input  logic [3:0][47:0]  acc_energy,
  output logic [3:0]        valid_q,
  output logic [3:0][175:0] data_q,
  output logic [3:0][47:0]  energy_q
);

  logic load;
  logic gated_clk;

  // Capture the clamped results right behind the clamps, so that the long
  // wires from the partitions end in a register and the normalizer starts a
  // fresh cycle. The capture holds until the next acc_valid.
  assign load = (|acc_valid) | ~rst_n;

  trk_clock_gate u_gate (
    .clk      (clk),
    .enable   (load),
    .test_mode(test_mode),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= acc_valid;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= '0;
      energy_q <= '0;
    end else begin
      data_q <= acc_data;
      energy_q <= acc_energy;
    end
  end

endmodule
