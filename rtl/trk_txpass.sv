// Transmit pass-through
module trk_txpass (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [191:0] tx_in_data,
  input  logic         tx_in_valid,
  output logic [191:0] tx_out_data,
  output logic         tx_out_valid
);

  logic [191:0] first_data_q;
  logic         first_valid_q;

  // Delay the bus by two cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_data_q <= '0;
      first_valid_q <= 1'b0;
      tx_out_data <= '0;
      tx_out_valid <= 1'b0;
    end else begin
      first_data_q <= tx_in_data;
      first_valid_q <= tx_in_valid;
      tx_out_data <= first_data_q;
      tx_out_valid <= first_valid_q;
    end
  end

endmodule
