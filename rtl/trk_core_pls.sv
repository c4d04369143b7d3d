// Header bit of the pi/2-BPSK header
module trk_core_pls (
  input  logic [6:0] symbol,
  input  logic [6:0] pls_code,
  output logic       header_bit
);

  localparam logic [31:0] START_OF_FRAME = {26'h18D2E82, 6'd0};
  localparam logic [63:0] PLS_SCRAMBLING = 64'h719D83C953422DFA;

  logic [5:0] code_bit_index;
  logic [4:0] word_index;
  logic       codeword_bit;
  logic       sent_bit;

  // Encode b1 to b6 with the (32, 6) Reed-Muller rows and pair with b7
  assign code_bit_index = symbol[5:0] - 6'd26;
  assign word_index = code_bit_index[5:1];
  assign codeword_bit = ^(pls_code[6:2] & {word_index[0], word_index[1], word_index[2], word_index[3], word_index[4]}) ^ pls_code[1];
  assign sent_bit = codeword_bit ^ (code_bit_index[0] & pls_code[0]) ^ PLS_SCRAMBLING[6'd63 - code_bit_index];

  // Send the start of frame first, most significant bit first
  assign header_bit = (symbol < 7'd26) ? START_OF_FRAME[5'd31 - symbol[4:0]] : sent_bit;

endmodule
