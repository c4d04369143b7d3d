// Load switch deadline testbench
`timescale 1ns / 1ps

module switch_deadline_tb;

  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real PCLK_PHASE_NS = 3.37;
  localparam int RESET_CYCLES = 10;
  localparam int APB_HANG_CYCLES = 200;
  localparam real BOOT_ON_NS = 2000.0;
  localparam real SWITCH_OFF_NS = 1000.0;
  localparam logic [11:0] PWR_CMD = 12'h100;
  localparam logic [11:0] PWR_STATUS = 12'h104;
  localparam logic [11:0] PWR_ERR = 12'h108;
  localparam logic [11:0] PWR_TIMEOUT = 12'h10C;
  localparam logic [2:0] STATE_UP = 3'd0;
  localparam logic [2:0] STATE_OFF = 3'd2;
  localparam logic [2:0] STATE_UP_WAIT = 3'd3;
  localparam logic [2:0] STATE_UP_RESET = 3'd4;
  localparam logic [31:0] STATUS_UP = 32'h38;
  localparam logic [31:0] STATUS_OFF = 32'h02;
  localparam logic [31:0] ERROR_UP_TIMEOUT = 32'h2;
  // Power-good is seen by the sequencer five edges after it rises: two synchronizer flops, the clear of
  // the loss latch and two more synchronizer flops for the latch.
  localparam int SYNC_EDGES = 5;

  // Clock period and load switch delay
  function automatic real period_plusarg();
    real period = 8.680;
    void'($value$plusargs("period_ns=%f", period));
    return period;
  endfunction

  real clk_period_ns = period_plusarg();
  real switch_on_us = 0.0;
  string expected = "";

  // Ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic est_ready;
  logic [319:0] wgt_data;
  logic wgt_update;
  logic [191:0] tx_out_data;
  logic tx_out_valid;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic trk_pwr_req;
  logic trk_pwr_good = 1'b0;
  logic [18:0] scan_out;

  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
  end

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
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .trk_pwr_req (trk_pwr_req),
    .trk_pwr_good(trk_pwr_good),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (19'd0),
    .scan_out    (scan_out)
  );

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("FAULT at %0.3f ns: %s", $realtime, text);
  endfunction

  // Clocks
  // Each clk edge is placed from time 0, because half of 7.8125 ns is no whole number of ticks and the
  // rounding would otherwise add up over the half millisecond waited.
  initial begin
    longint half_periods = 0;
    if (!(clk_period_ns > 0.0)) begin
      $display("load switch deadline simulation FAIL: clk period %0.4f ns", clk_period_ns);
      $finish;
    end
    forever begin
      half_periods++;
      #(half_periods * clk_period_ns / 2.0 - $realtime);
      clk = ~clk;
    end
  end

  initial begin
    #(PCLK_PHASE_NS);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // Load switch: power-good rises a set time after the request, unless the request falls first
  real switch_on_ns = BOOT_ON_NS;
  realtime request_rise = -1.0;
  realtime good_rise = -1.0;

  initial begin
    forever begin
      wait (trk_pwr_req === 1'b1);
      request_rise = $realtime;
      good_rise = -1.0;
      fork
        #(switch_on_ns);
        wait (trk_pwr_req !== 1'b1);
      join_any
      disable fork;
      if (trk_pwr_req === 1'b1) begin
        trk_pwr_good = 1'b1;
        good_rise = $realtime;
        wait (trk_pwr_req !== 1'b1);
      end
      #(SWITCH_OFF_NS);
      trk_pwr_good = 1'b0;
    end
  end

  // Sequencer state at every edge, and when it changed last
  logic [2:0] state_now;
  logic [2:0] state_last = 3'bxxx;
  realtime state_since = 0.0;

  assign state_now = dut.u_pwrseq.state_q;

  always @(posedge clk) begin
    realtime edge_time;
    edge_time = $realtime;
    #(clk_period_ns / 4.0);
    if (state_now !== state_last) begin
      state_last = state_now;
      state_since = edge_time;
    end
  end

  // One APB access
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data);
    int cycles;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge pclk);
    apb_penable = 1'b1;
    cycles = 0;
    read_data = 'x;
    forever begin
      @(posedge pclk);
      cycles++;
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        if (apb_pslverr !== 1'b0) fail($sformatf("APB access of %03h answered with pslverr %b", address, apb_pslverr));
        break;
      end
      if (cycles >= APB_HANG_CYCLES) begin
        fail($sformatf("APB access of %03h hangs", address));
        break;
      end
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused);
  endtask

  task automatic read_check(logic [11:0] address, logic [31:0] value, string label);
    logic [31:0] data;
    apb_access(1'b0, address, '0, data);
    if (data !== value) begin
      fail($sformatf("%s reads %h, expected %h", label, data, value));
    end else begin
      $display("load switch deadline: %s = %0h, as expected", label, data);
    end
  endtask

  // Wait for a state to hold for some cycles, within a limit in cycles
  task automatic wait_state(logic [2:0] state, longint limit, string label);
    longint waited;
    int settled;
    settled = 0;
    for (waited = 0; waited < limit && settled < 8; waited++) begin
      @(negedge clk);
      settled = (state_now === state) ? settled + 1 : 0;
    end
    if (settled < 8) fail($sformatf("%s: the sequencer did not reach state %0d within %0d cycles (state %0d)", label,
                                    state, limit, state_now));
  endtask

  // Boot, power down by command, then power up with the switch delay under test
  initial begin
    logic [31:0] timeout;
    longint deadline_cycles;
    real deadline_ns;
    real off_grid;
    realtime request_time;
    realtime left_wait;
    logic [2:0] left_for;
    longint limit;

    if (!$value$plusargs("switch_on_us=%f", switch_on_us) || !(switch_on_us > 0.0)) begin
      $display("load switch deadline simulation FAIL: no +switch_on_us= given");
      $finish;
    end
    void'($value$plusargs("expect=%s", expected));
    if (expected != "up" && expected != "timeout") begin
      $display("load switch deadline simulation FAIL: +expect= must be up or timeout, not '%s'", expected);
      $finish;
    end
    $display("load switch deadline: clk period %0.4f ns, switch delay %0.3f us, expecting %s", clk_period_ns,
             switch_on_us, expected == "up" ? "the power-up" : "UP_TIMEOUT");

    // Reset both domains and come up with a fast switch
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_state(STATE_UP, 10000, "boot");
    read_check(PWR_STATUS, STATUS_UP, "PWR_STATUS after the boot");
    read_check(PWR_ERR, 32'h0, "PWR_ERR after the boot");
    apb_access(1'b0, PWR_TIMEOUT, '0, timeout);
    if ($isunknown(timeout) || timeout == 0) begin
      fail($sformatf("PWR_TIMEOUT reads %h", timeout));
      timeout = 32'd4096;
    end

    // Derive the deadline from the timeout
    // The wait ends after PWR_TIMEOUT x 16 cycles in UP_WAIT, and power-good must be seen SYNC_EDGES before.
    deadline_cycles = 16 * longint'(timeout[15:0]) - SYNC_EDGES;
    deadline_ns = deadline_cycles * clk_period_ns;
    $display("load switch deadline: PWR_TIMEOUT %0d, so power-good must rise within %0d cycles (%0.3f ns) of the request; switch delay %0.3f ns is %0.3f ns %s",
             timeout[15:0], deadline_cycles, deadline_ns, switch_on_us * 1000.0,
             switch_on_us * 1000.0 > deadline_ns ? switch_on_us * 1000.0 - deadline_ns : deadline_ns - switch_on_us * 1000.0,
             switch_on_us * 1000.0 > deadline_ns ? "late" : "early");

    // Keep power-good off the clk edges, where its sampling would be a race
    off_grid = switch_on_us * 1000.0 - clk_period_ns * $floor(switch_on_us * 1000.0 / clk_period_ns + 0.5);
    if (off_grid < 0.002 && off_grid > -0.002) begin
      fail($sformatf("switch delay %0.3f ns is a whole number of clk periods, so power-good would rise at a clk edge",
                     switch_on_us * 1000.0));
    end

    // Power down by command
    write_register(PWR_CMD, 32'h1);
    wait_state(STATE_OFF, 100000, "power-down");
    read_check(PWR_STATUS, STATUS_OFF, "PWR_STATUS in OFF");
    read_check(PWR_ERR, 32'h0, "PWR_ERR in OFF");
    if (trk_pwr_good !== 1'b0) fail("power-good still high in OFF");

    // Power up by command with the switch delay under test
    switch_on_ns = switch_on_us * 1000.0;
    write_register(PWR_CMD, 32'h2);
    wait (trk_pwr_req === 1'b1);
    request_time = request_rise;
    $display("load switch deadline: trk_pwr_req rose at %0.3f ns", request_time);

    // Wait for the sequencer to leave UP_WAIT
    limit = longint'((switch_on_ns + deadline_ns) / clk_period_ns) + 1000;
    for (longint waited = 0; waited < limit && (state_now === STATE_UP_WAIT || state_since < request_time); waited++) begin
      @(negedge clk);
    end
    left_wait = state_since;
    left_for = state_now;
    if (good_rise >= request_time) begin
      $display("load switch deadline: trk_pwr_good rose %0.3f ns after the request", good_rise - request_time);
      if (good_rise - request_time - switch_on_ns > 0.001 || good_rise - request_time - switch_on_ns < -0.001) begin
        fail($sformatf("power-good rose %0.3f ns after the request, not the switch delay %0.3f ns",
                       good_rise - request_time, switch_on_ns));
      end
    end else begin
      $display("load switch deadline: trk_pwr_good did not rise, the request was withdrawn first");
    end
    $display("load switch deadline: sequencer left UP_WAIT for state %0d %0.3f ns after the request (%0.1f cycles)",
             left_for, left_wait - request_time, (left_wait - request_time) / clk_period_ns);

    // Judge the outcome
    if (expected == "up") begin
      if (left_for !== STATE_UP_RESET) fail($sformatf("the sequencer went to state %0d, not UP_RESET", left_for));
      wait_state(STATE_UP, 1000, "power-up");
      if (state_now === STATE_UP) begin
        $display("load switch deadline: sequencer in UP %0.3f ns after the request", state_since - request_time);
      end
      read_check(PWR_STATUS, STATUS_UP, "PWR_STATUS after the power-up");
      read_check(PWR_ERR, 32'h0, "PWR_ERR after the power-up");
      if (trk_pwr_req !== 1'b1 || dut.part_rst_n !== 1'b1 || dut.clamp_open !== 1'b1 || dut.parts_up !== 1'b1) begin
        fail($sformatf("partitions not up: trk_pwr_req %b, partition reset %b, clamps open %b, parts_up %b",
                       trk_pwr_req, dut.part_rst_n, dut.clamp_open, dut.parts_up));
      end else begin
        $display("load switch deadline: partitions up, reset released and clamps open");
      end
    end else begin
      if (left_for !== STATE_OFF) fail($sformatf("the sequencer went to state %0d, not OFF", left_for));
      wait_state(STATE_OFF, 1000, "timeout");
      repeat (longint'(2.0 * SWITCH_OFF_NS / clk_period_ns)) @(negedge clk);
      read_check(PWR_STATUS, STATUS_OFF, "PWR_STATUS after the wait");
      read_check(PWR_ERR, ERROR_UP_TIMEOUT, "PWR_ERR after the wait (UP_TIMEOUT)");
      if (trk_pwr_req !== 1'b0 || dut.part_rst_n !== 1'b0 || dut.clamp_open !== 1'b0 || dut.parts_up !== 1'b0) begin
        fail($sformatf("partitions not off: trk_pwr_req %b, partition reset %b, clamps open %b, parts_up %b",
                       trk_pwr_req, dut.part_rst_n, dut.clamp_open, dut.parts_up));
      end else begin
        $display("load switch deadline: partitions off, held in reset, clamps closed, request withdrawn");
      end
    end

    if (errors == 0) begin
      $display("load switch deadline simulation PASS");
    end else begin
      $display("load switch deadline simulation FAIL: %0d faults", errors);
      $error("load switch deadline simulation failed");
    end
    $finish;
  end

endmodule
