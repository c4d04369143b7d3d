// Gold code loader
module trk_core_code_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        write,
  input  logic [17:0] code,
  output logic        loading,
  output logic        done,
  output logic [17:0] code_x
);

  logic        loading_q;
  logic [17:0] index_q;
  logic [17:0] x_q;
  logic        at_code;
  logic        loader_clk;

  // Step x from index 0 to the code, one step a cycle
  assign at_code = index_q == code;
  assign done = loading_q & at_code & ~write;

  // Every gate here also runs in reset, so that a simulation that starts in reset clears the registers behind it
  trk_clock_gate u_loader_gate (
    .clk      (clk),
    .enable   (write | loading_q | ~rst_n),
    .test_mode(test_mode),
    .gated_clk(loader_clk)
  );

  always_ff @(posedge loader_clk or negedge rst_n) begin
    if (!rst_n) begin
      loading_q <= 1'b0;
      index_q <= '0;
      x_q <= 18'd1;
    end else if (write) begin
      loading_q <= 1'b1;
      index_q <= '0;
      x_q <= 18'd1;
    end else if (at_code) begin
      loading_q <= 1'b0;
    end else begin
      index_q <= index_q + 18'd1;
      x_q <= {x_q[0] ^ x_q[7], x_q[17:1]};
    end
  end

  assign loading = loading_q;
  assign code_x = x_q;

endmodule
