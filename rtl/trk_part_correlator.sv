// Correlator with block accumulators
module trk_part_correlator
  import trk_pkg::*;
#(
  parameter int ACC_BITS = 27
) (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       test_mode,
  input  logic                                       ref_valid,
  input  logic [2*REF_BITS-1:0]                      ref_data,
  input  logic                                       next_valid,
  input  logic                                       next_quadrature,
  input  logic                                       pass_valid,
  input  logic                                       pass_quadrature,
  input  logic                                       pass_first,
  input  logic [ELEMENTS-1:0][INTERP_BITS-1:0]       interpolated,
  output logic [ELEMENTS-1:0][ACC_BITS-1:0]          sum_in_phase,
  output logic [ELEMENTS-1:0][ACC_BITS-1:0]          sum_quadrature
);

  // A reference is held for T + 2 cycles, until its symbol's Q pass leaves the stage before the correlator, and
  // references come at least two cycles apart.
  localparam int DEPTH = (TAPS + 3) / 2;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0]            entry_clk;
  logic [2*REF_BITS-1:0]       entries [DEPTH];
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic                        pop;
  logic [2*REF_BITS-1:0]       head;
  logic signed [REF_BITS-1:0]  ref_in_phase;
  logic signed [REF_BITS-1:0]  ref_quadrature;
  logic signed [REF_BITS-1:0]  operand_in_phase;
  logic signed [REF_BITS:0]    operand_quadrature;
  logic                        operand_clk;
  logic signed [REF_BITS-1:0]  operand_in_phase_q;
  logic signed [REF_BITS:0]    operand_quadrature_q;
  logic                        sums_clk;

  // Queue the references
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [2*REF_BITS-1:0] entry_q;

    trk_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (ref_valid && write_pointer == POINTER_BITS'(entry)),
      .test_mode(test_mode),
      .gated_clk(entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry] or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= ref_data;
      end
    end

    assign entries[entry] = entry_q;
  end

  assign pop = next_valid && next_quadrature;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (ref_valid) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  // Read the oldest reference
  always_comb begin
    head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_pointer == POINTER_BITS'(entry)) begin
        head = entries[entry];
      end
    end
  end

  assign ref_in_phase = head[REF_BITS-1:0];
  assign ref_quadrature = head[2*REF_BITS-1:REF_BITS];

  // Select the reference parts a cycle ahead
  assign operand_in_phase = next_quadrature ? ref_quadrature : ref_in_phase;
  assign operand_quadrature = next_quadrature ? (REF_BITS + 1)'(ref_in_phase) : -(REF_BITS + 1)'(ref_quadrature);

  // Take the operands only for a pass that the sums will take
  trk_clock_gate u_operand_gate (
    .clk      (clk),
    .enable   (next_valid),
    .test_mode(test_mode),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_in_phase_q <= '0;
      operand_quadrature_q <= '0;
    end else begin
      operand_in_phase_q <= operand_in_phase;
      operand_quadrature_q <= operand_quadrature;
    end
  end

  // Restart at the window's first symbol
  trk_clock_gate u_sums_gate (
    .clk      (clk),
    .enable   (pass_valid),
    .test_mode(test_mode),
    .gated_clk(sums_clk)
  );

  // Accumulate x conj(r)
  for (genvar element = 0; element < ELEMENTS; element++) begin : g_element
    logic signed [ACC_BITS-1:0] base_in_phase;
    logic signed [ACC_BITS-1:0] base_quadrature;

    assign base_in_phase = (pass_first && !pass_quadrature) ? '0 : sum_in_phase[element];
    assign base_quadrature = (pass_first && !pass_quadrature) ? '0 : sum_quadrature[element];

    always_ff @(posedge sums_clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_in_phase[element] <= '0;
        sum_quadrature[element] <= '0;
      end else begin
        sum_in_phase[element] <= base_in_phase + ACC_BITS'($signed(interpolated[element]) * operand_in_phase_q);
        sum_quadrature[element] <= base_quadrature + ACC_BITS'($signed(interpolated[element]) * operand_quadrature_q);
      end
    end
  end

endmodule
