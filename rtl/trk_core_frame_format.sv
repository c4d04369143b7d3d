// Frame format from the PLS code
module trk_core_frame_format (
  input  logic [6:0]  pls_code,
  output logic [4:0]  pilot_blocks,
  output logic [14:0] symbol_pairs,
  output logic        length_known
);

  logic [4:0]  modcod;
  logic        short_frame;
  logic        pilots;
  logic [4:0]  pilot_slots;
  logic [14:0] slot_pairs;

  assign modcod = pls_code[6:2];
  assign short_frame = pls_code[1];
  assign pilots = pls_code[0];

  // Look up the slots and pilot blocks, counting symbols in pairs as every length is even
  always_comb begin
    pilot_slots = 5'd0;
    slot_pairs = 15'd0;
    length_known = 1'b1;
    if (modcod == 5'd0) begin
      slot_pairs = 15'd1620;
    end else if (modcod <= 5'd11) begin
      slot_pairs = short_frame ? 15'd4050 : 15'd16200;
      pilot_slots = short_frame ? 5'd5 : 5'd22;
    end else if (modcod <= 5'd17) begin
      slot_pairs = short_frame ? 15'd2700 : 15'd10800;
      pilot_slots = short_frame ? 5'd3 : 5'd14;
    end else if (modcod <= 5'd23) begin
      slot_pairs = short_frame ? 15'd2025 : 15'd8100;
      pilot_slots = short_frame ? 5'd2 : 5'd11;
    end else if (modcod <= 5'd28) begin
      slot_pairs = short_frame ? 15'd1620 : 15'd6480;
      pilot_slots = short_frame ? 5'd2 : 5'd8;
    end else begin
      length_known = 1'b0;
    end
  end

  // Add the header and the pilot blocks
  assign pilot_blocks = pilots ? pilot_slots : 5'd0;
  assign symbol_pairs = 15'd45 + slot_pairs + 15'd18 * 15'(pilot_blocks);

endmodule
