// Power sequencer
module trk_pwrseq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_pin,
  input  logic        test_mode,
  input  logic        trk_pwr_good,
  output logic        trk_pwr_req,
  output logic        clamp_open,
  output logic        part_rst_n,
  output logic        parts_up,
  output logic        abandon,
  output logic        isolation_seen,
  input  logic        reg_valid,
  input  logic        reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_error
);

  typedef enum logic [2:0] {
    UP        = 3'd0,
    DOWN_WAIT = 3'd1,
    OFF       = 3'd2,
    UP_WAIT   = 3'd3,
    UP_RESET  = 3'd4,
    UP_OPEN   = 3'd5
  } state_t;

  localparam logic [19:0] RESET_CYCLES = 20'd16;
  localparam logic [19:0] OPEN_CYCLES = 20'd4;
  localparam logic [15:0] TIMEOUT_RESET = 16'd4096;

  state_t      state_q;
  state_t      state_d;
  logic [19:0] cycle_count_q;
  logic        isolation_q;
  logic        part_reset_n_q;
  logic        power_request_q;
  logic        parts_up_q;
  logic        abandon_q;
  logic        held_q;
  logic        held_up_q;
  logic        held_d;
  logic [2:0]  error_q;
  logic [15:0] timeout_q;
  logic [15:0] read_data_q;
  logic        loss_q;
  logic        loss_set_n;
  logic        loss_sync;
  logic        power_good_sync;
  logic        power_open;

  // Synchronize power-good and the loss latch
  trk_sync #(
    .RESET_VALUE(1'b0)
  ) u_power_good_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (trk_pwr_good),
    .data_out(power_good_sync)
  );

  trk_sync #(
    .RESET_VALUE(1'b1)
  ) u_loss_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (loss_q),
    .data_out(loss_sync)
  );

  // Decode register accesses
  logic in_range;
  logic command_write;
  logic error_write;
  logic timeout_write;
  logic timeout_clk;
  logic count_clk;
  logic read_clk;
  logic command_valid;
  logic command_up;

  assign in_range = reg_valid && reg_write && (reg_addr[11:4] == 8'h10);
  assign command_write = in_range && (reg_addr[3:2] == 2'd0);
  assign error_write = in_range && (reg_addr[3:2] == 2'd2);
  assign timeout_write = in_range && (reg_addr[3:2] == 2'd3);
  assign command_valid = command_write && ((reg_wdata == 32'd1) || (reg_wdata == 32'd2));
  assign command_up = reg_wdata[1];

  // Resolve the wanted direction
  logic heading_up;
  logic target_up;

  assign heading_up = (state_q != DOWN_WAIT) && (state_q != OFF);
  assign target_up = command_valid ? command_up : (held_q ? held_up_q : heading_up);

  // Choose the next state
  logic wait_done;
  logic loss_event;
  logic down_timeout;
  logic up_timeout;

  assign wait_done = cycle_count_q >= {timeout_q, 4'h0};

  always_comb begin
    state_d = state_q;
    loss_event = 1'b0;
    down_timeout = 1'b0;
    up_timeout = 1'b0;
    case (state_q)
      UP: begin
        loss_event = loss_sync;
        if (!target_up) begin
          state_d = DOWN_WAIT;
        end else if (loss_sync) begin
          state_d = UP_WAIT;
        end
      end
      DOWN_WAIT: begin
        if (!power_good_sync) begin
          state_d = OFF;
        end else if (wait_done) begin
          state_d = OFF;
          down_timeout = 1'b1;
        end
      end
      OFF: begin
        if (target_up) begin
          state_d = UP_WAIT;
        end
      end
      UP_WAIT: begin
        if (power_good_sync && !loss_sync) begin
          state_d = UP_RESET;
        end else if (wait_done) begin
          state_d = OFF;
          up_timeout = 1'b1;
        end
      end
      UP_RESET: begin
        loss_event = loss_sync;
        if (loss_sync) begin
          state_d = UP_WAIT;
        end else if (cycle_count_q == RESET_CYCLES) begin
          state_d = UP_OPEN;
        end
      end
      UP_OPEN: begin
        loss_event = loss_sync;
        if (loss_sync) begin
          state_d = UP_WAIT;
        end else if (cycle_count_q == OPEN_CYCLES) begin
          state_d = UP;
        end
      end
      default: begin
        state_d = UP_WAIT;
      end
    endcase
  end

  // Hold a command that the next state does not carry out
  always_comb begin
    held_d = 1'b0;
    if (!up_timeout) begin
      held_d = target_up != ((state_d != DOWN_WAIT) && (state_d != OFF));
    end
  end

  // Advance the state and its registered controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= UP_WAIT;
      isolation_q <= 1'b1;
      part_reset_n_q <= 1'b0;
      power_request_q <= 1'b1;
      parts_up_q <= 1'b0;
      abandon_q <= 1'b0;
      held_q <= 1'b0;
      held_up_q <= 1'b0;
    end else begin
      state_q <= state_d;
      isolation_q <= state_d != UP;
      part_reset_n_q <= (state_d == UP) || (state_d == UP_OPEN);
      power_request_q <= (state_d != DOWN_WAIT) && (state_d != OFF);
      parts_up_q <= state_d == UP;
      abandon_q <= loss_event || ((state_q == UP) && !target_up);
      held_q <= held_d;
      held_up_q <= target_up;
    end
  end

  // Count the cycles in a state, held in UP and OFF
  trk_clock_gate u_count_gate (
    .clk      (clk),
    .enable   ((state_d != state_q) || ((state_q != UP) && (state_q != OFF))),
    .test_mode(test_mode),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count_q <= 20'd1;
    end else if (state_d != state_q) begin
      cycle_count_q <= 20'd1;
    end else begin
      cycle_count_q <= cycle_count_q + 20'd1;
    end
  end

  // Update the error and timeout registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_q <= 3'd0;
    end else begin
      error_q <= (error_q & ~(error_write ? reg_wdata[2:0] : 3'd0)) | {loss_event, up_timeout, down_timeout};
    end
  end

  trk_clock_gate u_timeout_gate (
    .clk      (clk),
    .enable   (timeout_write),
    .test_mode(test_mode),
    .gated_clk(timeout_clk)
  );

  always_ff @(posedge timeout_clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout_q <= TIMEOUT_RESET;
    end else begin
      timeout_q <= reg_wdata[15:0];
    end
  end

  // Latch a power-good loss or a reset at once
  sg13g2_a21o_1 u_loss_set_gate (
    .A1(trk_pwr_good),
    .A2(rst_n),
    .B1(test_mode),
    .X (loss_set_n)
  );

  always_ff @(posedge clk or negedge loss_set_n) begin
    if (!loss_set_n) begin
      loss_q <= 1'b1;
    end else if ((state_q == UP_WAIT) && power_good_sync) begin
      loss_q <= 1'b0;
    end
  end

  // Open the clamps through gates only
  // A power-good loss closes the clamps before the collapsing outputs reach a register.
  sg13g2_nor2b_1 u_open_gate (
    .A  (isolation_q),
    .B_N(trk_pwr_good),
    .Y  (power_open)
  );

  sg13g2_or2_1 u_open_test_gate (
    .A(power_open),
    .B(test_mode),
    .X(clamp_open)
  );

  // Drive the rail and partition controls
  assign trk_pwr_req = test_mode || power_request_q;
  assign parts_up = parts_up_q;
  assign abandon = abandon_q;
  assign isolation_seen = isolation_q || loss_sync;

  // Bypass the partition reset in test mode
  trk_reset_mux u_part_reset_bypass (
    .released_n(part_reset_n_q),
    .rst_n     (rst_n_pin),
    .test_mode (test_mode),
    .rst_n_out (part_rst_n)
  );

  // Register the read data
  logic        status_open;
  logic [15:0] read_value;

  assign status_open = test_mode || (!isolation_q && power_good_sync);

  always_comb begin
    case (reg_addr[3:2])
      2'd1: read_value = {9'd0, held_q, status_open, power_good_sync, trk_pwr_req, state_q};
      2'd2: read_value = {13'd0, error_q};
      2'd3: read_value = timeout_q;
      default: read_value = 16'd0;
    endcase
  end

  trk_clock_gate u_read_gate (
    .clk      (clk),
    .enable   (reg_valid),
    .test_mode(test_mode),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= 16'd0;
    end else begin
      read_data_q <= read_value;
    end
  end

  assign reg_rdata = {16'd0, read_data_q};
  assign reg_error = 1'b0;

endmodule
