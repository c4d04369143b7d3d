// Energy of the running sums
module trk_part_energy
  import trk_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,
  input  logic [ELEMENTS-1:0][2*SUM_BITS-1:0] running_sums,
  input  logic                                square_valid,
  input  logic                                square_first,
  input  logic [2:0]                          square_index,
  output logic [ENERGY_BITS-1:0]              energy
);

  // Eight squares of at most 2^42
  localparam int TOTAL_BITS = 2 * SUM_BITS + 2;

  logic signed [SUM_BITS-1:0]  operand;
  logic [2*SUM_BITS-1:0]       selected;
  logic [TOTAL_BITS-1:0]       total;
  logic [TOTAL_BITS-1:0]       total_next;
  logic                        total_clk;

  // Select one running sum
  assign selected = running_sums[square_index[2:1]];
  assign operand = square_index[0] ? selected[2*SUM_BITS-1:SUM_BITS] : selected[SUM_BITS-1:0];

  // Square and accumulate
  assign total_next = (square_first ? '0 : total) + TOTAL_BITS'(operand * operand);

  trk_clock_gate u_total_gate (
    .clk      (clk),
    .enable   (square_valid),
    .test_mode(test_mode),
    .gated_clk(total_clk)
  );

  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
    end else begin
      total <= total_next;
    end
  end

  assign energy = ENERGY_BITS'(total_next);

endmodule
