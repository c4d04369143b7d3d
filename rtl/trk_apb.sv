// APB slave
module trk_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_pin,
  input  logic        test_mode,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  localparam logic [31:0] ID_VALUE = 32'h4F54524B;

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    PENDING = 2'd1,
    WAIT    = 2'd2
  } phase_t;

  phase_t      phase_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic [31:0] scratch_q;
  logic        request_q;
  logic [11:2] request_addr_q;
  logic [31:0] request_wdata_q;
  logic        request_write_q;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic [31:0] response_data;
  logic        response_error;
  logic        clk_reset_n;
  logic        clk_running;

  // Copy the clk reset into pclk
  // The reset synchronizer catches a pulse of any length and clears the request at once, so a
  // request raised before pclk learns of the reset never outlives it. The two stages behind it
  // take the assertion into pclk, so pready and pslverr change only at edges.
  trk_reset_sync u_clk_reset_sync (
    .clk      (pclk),
    .rst_n    (rst_n_pin),
    .test_mode(test_mode),
    .rst_n_out(clk_reset_n)
  );

  trk_sync #(
    .RESET_VALUE(1'b1)
  ) u_clk_running_sync (
    .clk     (pclk),
    .rst_n   (presetn),
    .data_in (clk_reset_n),
    .data_out(clk_running)
  );

  // Synchronize the acknowledge
  // Reset high, so that after presetn a request waits for the previous handshake to return to zero.
  trk_sync #(
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk     (pclk),
    .rst_n   (presetn),
    .data_in (acknowledge),
    .data_out(acknowledge_sync)
  );

  // Decode the address
  logic [9:0] word;
  logic       id_access;
  logic       scratch_access;
  logic       clk_access;
  logic       local_access;
  logic [31:0] local_value;

  assign word = apb_paddr[11:2];
  assign id_access = word == 10'h000;
  assign scratch_access = word == 10'h001;
  assign local_access = id_access || scratch_access;
  assign clk_access = (word[9:2] == 8'h10)
                   || (word[9:2] == 8'h11)
                   || (word[9:4] == 6'h05)
                   || (word[9:4] == 6'h06)
                   || ((word >= 10'h080) && (word <= 10'h088));
  assign local_value = id_access ? ID_VALUE : (scratch_access ? scratch_q : 32'd0);

  // Run the access
  logic        start;
  phase_t      phase_d;
  logic        complete;
  logic        complete_error;
  logic [31:0] complete_data;

  assign start = apb_psel && !pready_q && (phase_q == IDLE);

  always_comb begin
    phase_d = phase_q;
    complete = 1'b0;
    complete_error = 1'b1;
    complete_data = 32'd0;
    case (phase_q)
      IDLE: begin
        if (start) begin
          if (clk_access && clk_running) begin
            phase_d = acknowledge_sync ? PENDING : WAIT;
          end else begin
            complete = 1'b1;
            complete_error = !local_access;
            complete_data = local_value;
          end
        end
      end
      PENDING: begin
        if (!clk_running) begin
          phase_d = IDLE;
          complete = 1'b1;
        end else if (!acknowledge_sync) begin
          phase_d = WAIT;
        end
      end
      WAIT: begin
        if (acknowledge_sync) begin
          phase_d = IDLE;
          complete = 1'b1;
          complete_error = response_error;
          complete_data = response_data;
        end else if (!clk_running) begin
          phase_d = IDLE;
          complete = 1'b1;
        end
      end
      default: begin
        phase_d = IDLE;
      end
    endcase
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      phase_q <= IDLE;
    end else begin
      phase_q <= phase_d;
    end
  end

  // Register the response without reset
  // An access set up in the first cycle after presetn rises is decoded at the edge that
  // releases the synchronized reset, so these registers must already load there. The
  // synchronized reset masks pready and pslverr instead, and prdata is 0 between completions.
  always_ff @(posedge pclk) begin
    pready_q <= complete;
    pslverr_q <= complete && complete_error;
    prdata_q <= complete ? complete_data : 32'd0;
  end

  // Raise the request on entering WAIT, drop it on leaving
  // The clk reset clears it at once and it stays low until the next access.
  logic request_reset_n;

  assign request_reset_n = presetn && clk_reset_n;

  always_ff @(posedge pclk or negedge request_reset_n) begin
    if (!request_reset_n) begin
      request_q <= 1'b0;
    end else if ((phase_d == WAIT) && (phase_q != WAIT)) begin
      request_q <= 1'b1;
    end else if (phase_d != WAIT) begin
      request_q <= 1'b0;
    end
  end

  // Hold the access while the request is up
  always_ff @(posedge pclk) begin
    if (start && clk_access) begin
      request_addr_q <= word;
      request_wdata_q <= apb_pwdata;
      request_write_q <= apb_pwrite;
    end
  end

  // Write SCRATCH at the completing edge
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      scratch_q <= 32'd0;
    end else if (apb_psel && apb_penable && apb_pwrite && apb_pready && scratch_access) begin
      scratch_q <= apb_pwdata;
    end
  end

  assign apb_pready = pready_q && presetn;
  assign apb_pslverr = pslverr_q && presetn;
  assign apb_prdata = prdata_q;

  // Cross into the clk domain
  trk_apb_clk_side u_clk_side (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .request       (request_q),
    .request_addr  (request_addr_q),
    .request_wdata (request_wdata_q),
    .request_write (request_write_q),
    .acknowledge   (acknowledge),
    .response_data (response_data),
    .response_error(response_error),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error)
  );

endmodule
