// Sample packer and buffer read path
module trk_part_buffer
  import trk_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,
  input  logic                           smp_valid,
  input  logic [1:0]                     smp_beat,
  input  logic [15:0]                    smp_data,
  input  logic [ROW_BITS-1:0]            smp_row,
  input  logic                           rd_en,
  input  logic [ROW_BITS-1:0]            rd_row,
  output logic [TAPS-1:0][63:0]          rows
);

  logic [1:0]  beats_seen;
  logic [47:0] group_data;
  logic        row_write;
  logic        read_pending;
  logic        rows_clk;
  logic [63:0] read_data;

  // Count beats of the group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beats_seen <= 2'd0;
    end else if (smp_valid && smp_beat == beats_seen) begin
      beats_seen <= beats_seen + 2'd1;
    end else if (smp_valid && smp_beat == 2'd0) begin
      beats_seen <= 2'd1;
    end else begin
      beats_seen <= 2'd0;
    end
  end

  // Keep each of beats 0 to 2 in a slot of its own
  // A slot takes only its own beat, so each register is clocked once a group instead of every cycle. A row
  // is written only after four beats in four cycles, so the slots then hold beats 0 to 2 of that group.
  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    logic slot_clk;

    trk_clock_gate u_slot_gate (
      .clk      (clk),
      .enable   (smp_valid && smp_beat == 2'(slot)),
      .test_mode(test_mode),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        group_data[16*slot +: 16] <= 16'd0;
      end else begin
        group_data[16*slot +: 16] <= smp_data;
      end
    end
  end

  // Write complete groups only
  assign row_write = smp_valid && smp_beat == 2'd3 && beats_seen == 2'd3;

  // Buffer the rows
  trk_sram_512x64 u_sram (
    .clk       (clk),
    .enable    (row_write || rd_en),
    .write     (row_write),
    .address   (row_write ? smp_row : rd_row),
    .write_data({smp_data, group_data}),
    .read_data (read_data)
  );

  // Mark arriving read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= rd_en;
    end
  end

  trk_clock_gate u_rows_gate (
    .clk      (clk),
    .enable   (read_pending),
    .test_mode(test_mode),
    .gated_clk(rows_clk)
  );

  // Keep the last rows read
  always_ff @(posedge rows_clk or negedge rst_n) begin
    if (!rst_n) begin
      rows <= '0;
    end else begin
      rows <= {read_data, rows[TAPS-1:1]};
    end
  end

endmodule
