// Scan shift testbench of the netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 19;
  localparam real TEST_PERIOD_NS = 40.0;
  localparam int EXTRA_CYCLES = 200;
  localparam int ERROR_LIMIT = 40;

  logic clk = 1'b0;
  logic [18:0] scan_in = '0;
  logic [18:0] scan_out;

  // Shift mode: both clocks from the tester, resets released, every input else at rest
  organdy_trk dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (clk),
    .presetn     (1'b1),
    .smp_data    (64'd0),
    .smp_valid   (1'b0),
    .est_data    (79'd0),
    .est_valid   (1'b0),
    .est_ready   (),
    .wgt_data    (),
    .wgt_update  (),
    .tx_in_data  (192'd0),
    .tx_in_valid (1'b0),
    .tx_out_data (),
    .tx_out_valid(),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .trk_pwr_req (),
    .trk_pwr_good(1'b0),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][$];
  int matched [CHAINS];
  int errors = 0;

  initial begin
    forever #(TEST_PERIOD_NS / 2.0) clk = ~clk;
  end

  // Pseudo-random bits, one stream a chain
  function automatic bit next_bit(ref logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state[0];
  endfunction

  initial begin
    logic [31:0] state [CHAINS];
    int longest = 0;

    // Chain lengths found in the netlist
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flag = 0;
      length[chain] = -1;
      void'($value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]));
      void'($value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), flag));
      inverted[chain] = flag != 0;
      state[chain] = 32'h2545F491 ^ (32'h9E3779B9 * (chain + 1));
      matched[chain] = 0;
      if (length[chain] <= 0) begin
        errors++;
        $display("FAULT chain %0d has no length (%0d), so it cannot be shifted", chain, length[chain]);
      end
      if (length[chain] > longest) longest = length[chain];
    end
    $display("scan: shifting %0d cycles through %0d chains, the longest %0d registers", longest + EXTRA_CYCLES, CHAINS,
             longest);

    // Shift: check what left each chain, then drive the next bit
    for (int cycle = 0; cycle < longest + EXTRA_CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0 && cycle >= length[chain]) begin
          bit expected = pattern[chain][cycle - length[chain]] ^ inverted[chain];
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= ERROR_LIMIT) begin
              $display("FAULT chain %0d cycle %0d: scan_out %b, expected bit %0d of the pattern (%b)", chain, cycle,
                       scan_out[chain], cycle - length[chain], expected);
            end
          end else begin
            matched[chain]++;
          end
        end
        pattern[chain].push_back(next_bit(state[chain]));
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d registers, %0d bits seen at scan_out in order", chain, length[chain], matched[chain]);
    end
    if (errors == 0) begin
      $display("scan shift simulation PASS");
    end else begin
      $display("scan shift simulation FAIL: %0d faults", errors);
      $error("scan shift simulation failed");
    end
    $finish;
  end

endmodule
