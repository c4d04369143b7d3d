// Isolation clamp to zero
module trk_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             open,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // One AND cell a bit, the first cell on each partition output
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    sg13g2_and2_1 u_cell (
      .A(data_in[bit_index]),
      .B(open),
      .X(data_out[bit_index])
    );
  end

endmodule
