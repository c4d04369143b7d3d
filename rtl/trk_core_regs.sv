// Tracker registers
module trk_core_regs
  import trk_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       reg_valid,
  input  logic                       reg_write,
  input  logic [11:0]                reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic [31:0]                reg_rdata,
  output logic                       reg_error,
  input  logic [3:0]                 status,
  input  logic [8:0]                 events,
  input  logic [319:0]               weights,
  output logic                       code_write,
  output logic [17:0]                pl_code,
  output logic                       weight_load,
  output logic [15:0][19:0]          initial_weights,
  output logic                       weight_hold
);

  localparam logic [19:0] WINIT_RESET = 20'd128;

  logic [9:0]        word;
  logic [3:0]        element;
  logic              in_range;
  logic              select_code;
  logic              select_status;
  logic              select_load;
  logic              select_hold;
  logic              select_initial;
  logic              select_weight;
  logic              select_counter;
  logic              write;
  logic [15:0][15:0] counts;
  logic [19:0]       initial_read;
  logic [19:0]       weight_read;
  logic [19:0]       read_data;
  logic [19:0]       read_q;
  logic              code_clk;
  logic              read_clk;

  // Decode the word address, answering every address from 0x110 up
  assign word = reg_addr[11:2];
  assign element = word[3:0];
  assign in_range = word >= 10'h044;
  assign select_code = word == 10'h044;
  assign select_status = word == 10'h045;
  assign select_load = word == 10'h046;
  assign select_hold = word == 10'h047;
  assign select_initial = word[9:4] == 6'h05;
  assign select_weight = word[9:4] == 6'h06;
  assign select_counter = (word[9:4] == 6'h08) && (element <= 4'd8);
  assign write = reg_valid & reg_write;

  // Write PL_CODE
  assign code_write = write & select_code;

  // Every gate here also runs in reset, so that a simulation that starts in reset clears the registers behind it
  trk_clock_gate u_code_gate (
    .clk      (clk),
    .enable   (code_write | ~rst_n),
    .test_mode(test_mode),
    .gated_clk(code_clk)
  );

  always_ff @(posedge code_clk or negedge rst_n) begin
    if (!rst_n) begin
      pl_code <= '0;
    end else begin
      pl_code <= reg_wdata[17:0];
    end
  end

  // Write WINIT, one clock gate a register
  for (genvar index = 0; index < 16; index++) begin : g_initial
    logic        initial_clk;
    logic [19:0] initial_q;

    trk_clock_gate u_initial_gate (
      .clk      (clk),
      .enable   ((write & select_initial & (element == 4'(index))) | ~rst_n),
      .test_mode(test_mode),
      .gated_clk(initial_clk)
    );

    always_ff @(posedge initial_clk or negedge rst_n) begin
      if (!rst_n) begin
        initial_q <= WINIT_RESET;
      end else begin
        initial_q <= reg_wdata[19:0];
      end
    end

    assign initial_weights[index] = initial_q;
  end

  // Request a weight load on WLOAD = 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_load <= 1'b0;
    end else begin
      weight_load <= write & select_load & (reg_wdata == 32'd1);
    end
  end

  // Write WHOLD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_hold <= 1'b0;
    end else if (write & select_hold) begin
      weight_hold <= reg_wdata[0];
    end
  end

  // Count events
  for (genvar index = 0; index < 9; index++) begin : g_counter
    trk_core_counter u_counter (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .event_pulse(events[index]),
      .count      (counts[index])
    );
  end

  // Select the read data
  assign counts[15:9] = '0;
  assign initial_read = initial_weights[element];
  assign weight_read = weights[20*element +: 20];

  always_comb begin
    read_data = '0;
    if (select_code) begin
      read_data = {2'd0, pl_code};
    end
    if (select_status) begin
      read_data = {16'd0, status};
    end
    if (select_hold) begin
      read_data = {19'd0, weight_hold};
    end
    if (select_initial) begin
      read_data = initial_read;
    end
    if (select_weight) begin
      read_data = weight_read;
    end
    if (select_counter) begin
      read_data = {4'd0, counts[element]};
    end
  end

  // Answer in the next cycle, with no register above bit 19
  trk_clock_gate u_read_gate (
    .clk      (clk),
    .enable   (reg_valid | ~rst_n),
    .test_mode(test_mode),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= '0;
      reg_error <= 1'b0;
    end else begin
      read_q <= reg_write ? 20'd0 : read_data;
      reg_error <= in_range & ~(select_code | select_status | select_load | select_hold | select_initial | select_weight | select_counter);
    end
  end

  assign reg_rdata = {12'd0, read_q};

endmodule
