// Unit phasor of a 10-bit angle, one register deep
module trk_core_sincos
  import trk_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [9:0]          angle,
  output logic [REF_BITS-1:0] cosine,
  output logic [REF_BITS-1:0] sine
);

  logic [7:0] offset;
  logic [7:0] octant_index;
  logic [8:0] table_cosine;
  logic [8:0] table_sine;
  logic [1:0] quarter_q;
  logic [8:0] quarter_cosine_q;
  logic [8:0] quarter_sine_q;

  // Fold the second octant of the quarter onto the first
  assign offset = angle[7:0];
  assign octant_index = offset[7] ? 8'd0 - offset : offset;

  trk_core_sincos_rom u_rom (
    .index (octant_index),
    .cosine(table_cosine),
    .sine  (table_sine)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quarter_q <= '0;
      quarter_cosine_q <= '0;
      quarter_sine_q <= '0;
    end else begin
      quarter_q <= angle[9:8];
      quarter_cosine_q <= offset[7] ? table_sine : table_cosine;
      quarter_sine_q <= offset[7] ? table_cosine : table_sine;
    end
  end

  // Rotate by the quarter
  always_comb begin
    case (quarter_q)
      2'd0: begin
        cosine = {1'b0, quarter_cosine_q};
        sine = {1'b0, quarter_sine_q};
      end
      2'd1: begin
        cosine = -{1'b0, quarter_sine_q};
        sine = {1'b0, quarter_cosine_q};
      end
      2'd2: begin
        cosine = -{1'b0, quarter_cosine_q};
        sine = -{1'b0, quarter_sine_q};
      end
      default: begin
        cosine = {1'b0, quarter_sine_q};
        sine = -{1'b0, quarter_cosine_q};
      end
    endcase
  end

endmodule
