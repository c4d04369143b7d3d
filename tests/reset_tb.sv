// Four-state reset testbench of the netlist
`timescale 1ns / 1ps

module reset_tb;

  localparam real CLK_PERIOD_NS = 8.680;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real PCLK_PHASE_NS = 3.37;
  localparam int RESET_CYCLES = 10;
  localparam int SETTLE_EDGES = 3;
  localparam int WATCH_CYCLES = 40;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic est_ready;
  logic [319:0] wgt_data;
  logic wgt_update;
  logic [191:0] tx_out_data;
  logic tx_out_valid;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic trk_pwr_req;
  logic [18:0] scan_out;

  // Every input at rest, power-good low as after power-on
  organdy_trk dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .smp_data    (64'd0),
    .smp_valid   (1'b0),
    .est_data    (79'd0),
    .est_valid   (1'b0),
    .est_ready   (est_ready),
    .wgt_data    (wgt_data),
    .wgt_update  (wgt_update),
    .tx_in_data  (192'd0),
    .tx_in_valid (1'b0),
    .tx_out_data (tx_out_data),
    .tx_out_valid(tx_out_valid),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .trk_pwr_req (trk_pwr_req),
    .trk_pwr_good(1'b0),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (19'd0),
    .scan_out    (scan_out)
  );

  int errors = 0;
  int edges_checked = 0;
  bit watching = 1'b0;

  initial begin
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    #(PCLK_PHASE_NS);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // Control outputs, named for the report
  function automatic string unknown_controls();
    string text = "";
    if ($isunknown(est_ready)) text = {text, $sformatf(" est_ready=%b", est_ready)};
    if ($isunknown(wgt_update)) text = {text, $sformatf(" wgt_update=%b", wgt_update)};
    if ($isunknown(apb_pready)) text = {text, $sformatf(" apb_pready=%b", apb_pready)};
    if ($isunknown(apb_pslverr)) text = {text, $sformatf(" apb_pslverr=%b", apb_pslverr)};
    if ($isunknown(trk_pwr_req)) text = {text, $sformatf(" trk_pwr_req=%b", trk_pwr_req)};
    if ($isunknown(tx_out_valid)) text = {text, $sformatf(" tx_out_valid=%b", tx_out_valid)};
    return text;
  endfunction

  task automatic check(string when);
    string text = unknown_controls();
    edges_checked++;
    if (text != "") begin
      errors++;
      $display("FAULT %s: unknown control outputs:%s", when, text);
    end
  endtask

  always @(posedge clk) begin
    if (watching) check($sformatf("clk edge at %0t", $time));
  end

  always @(posedge pclk) begin
    if (watching) check($sformatf("pclk edge at %0t", $time));
  end

  initial begin
    // Start from an unknown state with both resets released
    $display("reset: netlist from an unknown state, controls before reset:%s",
             unknown_controls() == "" ? " all known" : unknown_controls());
    #(3 * CLK_PERIOD_NS);

    // Assert both resets together, with the clocks running
    rst_n = 1'b0;
    presetn = 1'b0;
    $display("reset: rst_n and presetn low at %0t", $time);
    repeat (SETTLE_EDGES) @(posedge clk);
    watching = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);

    // Release both and watch
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("reset: rst_n and presetn high at %0t", $time);
    repeat (WATCH_CYCLES) @(posedge clk);
    $display("reset: %0d edges checked, est_ready %b wgt_update %b apb_pready %b apb_pslverr %b trk_pwr_req %b tx_out_valid %b",
             edges_checked, est_ready, wgt_update, apb_pready, apb_pslverr, trk_pwr_req, tx_out_valid);
    if ($isunknown({wgt_data, tx_out_data, apb_prdata, scan_out})) begin
      $display("reset: note: data outputs still hold unknown bits (wgt_data %0s, tx_out_data %0s, apb_prdata %0s, scan_out %0s)",
               $isunknown(wgt_data) ? "x" : "known", $isunknown(tx_out_data) ? "x" : "known",
               $isunknown(apb_prdata) ? "x" : "known", $isunknown(scan_out) ? "x" : "known");
    end
    if (errors == 0) begin
      $display("reset simulation PASS");
    end else begin
      $display("reset simulation FAIL: %0d edges with unknown controls", errors);
      $error("reset simulation failed");
    end
    $finish;
  end

endmodule
