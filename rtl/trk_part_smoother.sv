// Block sums, history and running sums
module trk_part_smoother
  import trk_pkg::*;
#(
  parameter int ACC_BITS = 27
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    test_mode,
  input  logic                                    block_end,
  input  logic [ELEMENTS-1:0][ACC_BITS-1:0]       sum_in_phase,
  input  logic [ELEMENTS-1:0][ACC_BITS-1:0]       sum_quadrature,
  output logic [ELEMENTS-1:0][2*SUM_BITS-1:0]     running_sums,
  output logic                                    square_valid,
  output logic                                    square_first,
  output logic [2:0]                              square_index,
  output logic                                    result_ready
);

  localparam int HISTORY_BLOCKS = 64;
  localparam int INDEX_BITS = $clog2(HISTORY_BLOCKS);
  localparam int BLOCK_ROUND = 128;
  localparam int BLOCK_SHIFT = 8;
  localparam int QUOTIENT_BITS = ACC_BITS + 1 - BLOCK_SHIFT;
  localparam logic signed [QUOTIENT_BITS-1:0] BLOCK_HIGHEST = QUOTIENT_BITS'((1 << (BLOCK_BITS - 1)) - 1);
  localparam logic signed [QUOTIENT_BITS-1:0] BLOCK_LOWEST = -QUOTIENT_BITS'(1 << (BLOCK_BITS - 1));

  // Steps after the last Q pass
  localparam logic [3:0] STEP_BLOCK = 4'd1;
  localparam logic [3:0] STEP_LAST_READ = 4'd4;
  localparam logic [3:0] STEP_FIRST_UPDATE = 4'd3;
  localparam logic [3:0] STEP_FIRST_WRITE = 4'd5;
  localparam logic [3:0] STEP_LAST_WRITE = 4'd8;
  localparam logic [3:0] STEP_FIRST_SQUARE = 4'd4;
  localparam logic [3:0] STEP_LAST_SQUARE = 4'd11;

  logic                          busy;
  logic [3:0]                    step;
  logic [INDEX_BITS-1:0]         block_index;
  logic [INDEX_BITS:0]           fill;
  logic                          filled;
  logic [1:0]                    element;
  logic                          history_read;
  logic                          history_write;
  logic [2*BLOCK_BITS-1:0]       history_data;
  logic [2*BLOCK_BITS-1:0]       history_read_data;
  logic [2*BLOCK_BITS-1:0]       old_block;
  logic                          block_clk;
  logic                          old_clk;
  logic [ELEMENTS-1:0][2*BLOCK_BITS-1:0] blocks;
  logic [ELEMENTS-1:0][2*BLOCK_BITS-1:0] block_next;
  logic [1:0]                    update_element;
  logic [2*BLOCK_BITS-1:0]       update_block;
  logic [2*BLOCK_BITS-1:0]       update_old;
  logic [2*SUM_BITS-1:0]         update_sums;
  logic [2*SUM_BITS-1:0]         updated_sums;

  // Step through the block end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 4'd0;
    end else if (block_end) begin
      busy <= 1'b1;
      step <= STEP_BLOCK;
    end else if (busy) begin
      busy <= step != STEP_LAST_SQUARE;
      step <= step + 4'd1;
    end
  end

  // Round and saturate a block sum
  function automatic logic [BLOCK_BITS-1:0] block_sum(input logic [ACC_BITS-1:0] sum);
    logic signed [ACC_BITS:0]        rounded;
    logic signed [QUOTIENT_BITS-1:0] quotient;
    rounded = (ACC_BITS + 1)'($signed(sum)) + (ACC_BITS + 1)'(BLOCK_ROUND);
    quotient = QUOTIENT_BITS'(rounded >>> BLOCK_SHIFT);
    if (quotient > BLOCK_HIGHEST) begin
      return BLOCK_BITS'(BLOCK_HIGHEST);
    end else if (quotient < BLOCK_LOWEST) begin
      return BLOCK_BITS'(BLOCK_LOWEST);
    end
    return BLOCK_BITS'(quotient);
  endfunction

  // Add the new block sum and drop the old one
  function automatic logic [SUM_BITS-1:0] running_sum(
    input logic [SUM_BITS-1:0]   sum,
    input logic [BLOCK_BITS-1:0] block,
    input logic [BLOCK_BITS-1:0] old
  );
    return sum + SUM_BITS'($signed(block)) - SUM_BITS'($signed(old));
  endfunction

  // Register the block sums
  for (genvar index = 0; index < ELEMENTS; index++) begin : g_block
    assign block_next[index] = {block_sum(sum_quadrature[index]), block_sum(sum_in_phase[index])};
  end

  trk_clock_gate u_block_gate (
    .clk      (clk),
    .enable   (busy && step == STEP_BLOCK),
    .test_mode(test_mode),
    .gated_clk(block_clk)
  );

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks <= '0;
    end else begin
      blocks <= block_next;
    end
  end

  // Read the old entries, then write the new ones
  assign element = 2'(step - STEP_BLOCK);
  assign filled = fill[INDEX_BITS];
  assign history_read = busy && filled && step >= STEP_BLOCK && step <= STEP_LAST_READ;
  assign history_write = busy && step >= STEP_FIRST_WRITE && step <= STEP_LAST_WRITE;
  assign history_data = blocks[element];

  trk_sram_256x32 u_history (
    .clk       (clk),
    .enable    (history_read || history_write),
    .write     (history_write),
    .address   ({block_index, element}),
    .write_data(history_data),
    .read_data (history_read_data)
  );

  trk_clock_gate u_old_gate (
    .clk      (clk),
    .enable   (busy && filled && step > STEP_BLOCK && step <= STEP_LAST_READ + 4'd1),
    .test_mode(test_mode),
    .gated_clk(old_clk)
  );

  always_ff @(posedge old_clk or negedge rst_n) begin
    if (!rst_n) begin
      old_block <= '0;
    end else begin
      old_block <= history_read_data;
    end
  end

  // Advance after the writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_index <= '0;
      fill <= '0;
    end else if (busy && step == STEP_LAST_WRITE) begin
      block_index <= block_index + 1'b1;
      fill <= filled ? fill : fill + 1'b1;
    end
  end

  // Update one element a step. B_old counts as zero until the history is full.
  assign update_element = 2'(step - STEP_FIRST_UPDATE);
  assign update_block = blocks[update_element];
  assign update_old = filled ? old_block : '0;
  assign update_sums = running_sums[update_element];
  assign updated_sums[SUM_BITS-1:0] = running_sum(
    update_sums[SUM_BITS-1:0],
    update_block[BLOCK_BITS-1:0],
    update_old[BLOCK_BITS-1:0]
  );
  assign updated_sums[2*SUM_BITS-1:SUM_BITS] = running_sum(
    update_sums[2*SUM_BITS-1:SUM_BITS],
    update_block[2*BLOCK_BITS-1:BLOCK_BITS],
    update_old[2*BLOCK_BITS-1:BLOCK_BITS]
  );

  for (genvar index = 0; index < ELEMENTS; index++) begin : g_sums
    logic                  sums_clk;
    logic [2*SUM_BITS-1:0] sums_q;

    trk_clock_gate u_sums_gate (
      .clk      (clk),
      .enable   (busy && step == STEP_FIRST_UPDATE + 4'(index)),
      .test_mode(test_mode),
      .gated_clk(sums_clk)
    );

    always_ff @(posedge sums_clk or negedge rst_n) begin
      if (!rst_n) begin
        sums_q <= '0;
      end else begin
        sums_q <= updated_sums;
      end
    end

    assign running_sums[index] = sums_q;
  end

  // Square I, then Q, of each element
  assign square_valid = busy && step >= STEP_FIRST_SQUARE;
  assign square_first = busy && step == STEP_FIRST_SQUARE;
  assign square_index = 3'(step - STEP_FIRST_SQUARE);
  assign result_ready = busy && step == STEP_LAST_SQUARE;

endmodule
