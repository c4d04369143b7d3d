// APB crossing, clk side
module trk_apb_clk_side (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        request,
  input  logic [11:2] request_addr,
  input  logic [31:0] request_wdata,
  input  logic        request_write,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  logic        request_sync;
  logic        request_seen_q;
  logic        start;
  logic        valid_q;
  logic        respond_q;
  logic        acknowledge_q;
  logic [11:2] addr_q;
  logic [31:0] wdata_q;
  logic        write_q;
  logic [31:0] data_q;
  logic        error_q;
  logic        request_clk;
  logic        response_clk;

  // Synchronize the request
  // Both stages reset high, so a request found up after a clk reset is served only after it has
  // been seen low.
  trk_sync #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (request),
    .data_out(request_sync)
  );

  // Start on a rising request only
  assign start = request_sync && !request_seen_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen_q <= 1'b1;
      valid_q <= 1'b0;
      respond_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      request_seen_q <= request_sync;
      valid_q <= start;
      respond_q <= valid_q;
      if (respond_q) begin
        acknowledge_q <= 1'b1;
      end else if (!request_sync) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  // Capture the held access
  trk_clock_gate u_request_gate (
    .clk      (clk),
    .enable   (start),
    .test_mode(test_mode),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    addr_q <= request_addr;
    wdata_q <= request_wdata;
    write_q <= request_write;
  end

  // Hold the response without reset
  // A clk reset must not disturb data that pclk may be capturing.
  trk_clock_gate u_response_gate (
    .clk      (clk),
    .enable   (respond_q),
    .test_mode(test_mode),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    data_q <= reg_rdata;
    error_q <= reg_error;
  end

  assign reg_valid = valid_q;
  assign reg_write = write_q;
  assign reg_addr = {addr_q, 2'b00};
  assign reg_wdata = wdata_q;
  assign acknowledge = acknowledge_q;
  assign response_data = data_q;
  assign response_error = error_q;

endmodule
