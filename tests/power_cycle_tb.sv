// Power-cycle testbench of the netlist
`timescale 1ns / 1ps

module power_cycle_tb;

  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real PCLK_PHASE_NS = 3.37;
  localparam int RESET_CYCLES = 10;
  localparam int START_CYCLES = 8;
  localparam int DRAIN_CYCLES = 600;
  localparam int APB_HANG_CYCLES = 200;
  localparam int ERROR_LIMIT = 30;
  localparam real RAIL_FALL_NS = 1.0;
  localparam logic [11:0] PWR_CMD = 12'h100;
  localparam real STATE_UPSET_NS = 0.01;

  // Clock period of the speed grade
  function automatic real period_plusarg();
    real period = 8.680;
    void'($value$plusargs("period_ns=%f", period));
    return period;
  endfunction

  real clk_period_ns = period_plusarg();

  // Ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  // Fall into reset at time 0, ahead of the first clock edge and the partitions' assertions
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
  end
  logic [63:0] smp_data = '0;
  logic smp_valid = 1'b0;
  logic [78:0] est_data = '0;
  logic est_valid = 1'b0;
  logic est_ready;
  logic [319:0] wgt_data;
  logic wgt_update;
  logic [191:0] tx_in_data = '0;
  logic tx_in_valid = 1'b0;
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
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [18:0] scan_in = '0;
  logic [18:0] scan_out;

  organdy_trk dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .est_data    (est_data),
    .est_valid   (est_valid),
    .est_ready   (est_ready),
    .wgt_data    (wgt_data),
    .wgt_update  (wgt_update),
    .tx_in_data  (tx_in_data),
    .tx_in_valid (tx_in_valid),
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
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Registers of the top, to see unknowns caught from the partitions
  localparam int REGISTER_WIDTH = 16384;
  register_probe probe ();
  logic [REGISTER_WIDTH-1:0] registers_known = '0;
  int register_faults = 0;

  // Registers, latches and SRAM words of the partitions, unknown while VDD_TRK is down
  partition_state state ();
  int state_losses = 0;

  function automatic logic [REGISTER_WIDTH-1:0] known_registers();
    logic [REGISTER_WIDTH-1:0] mask;
    for (int index = 0; index < REGISTER_WIDTH; index++) mask[index] = !$isunknown(probe.state[index]);
    return mask;
  endfunction

  // Case contents
  typedef struct {
    int          sample;
    string       kind;
    int          cycles;
    logic [78:0] est;
    logic [11:0] address;
    logic [31:0] data;
  } case_event_t;

  logic [255:0] case_samples [int];
  case_event_t case_events [$];
  logic [319:0] expected_weights [$];
  string expected_origin [$];
  string count_names [$];
  logic [31:0] count_values [$];
  int sample_count = 0;
  int last_sample = -1;
  int switch_on_cycles = 40;
  int switch_off_cycles = 20;

  // Run state
  int errors = 0;
  longint edge_index = 0;
  int stream_sample = -1;
  int stream_beat = 0;
  bit stream_on = 1'b0;
  int next_event = 0;
  bit armed = 1'b0;
  bit apb_armed = 1'b0;
  longint rst_rise_edge = 0;
  logic [192:0] tx_in_seen [2];
  logic [319:0] last_weights;
  logic [319:0] held_weights;
  int updates_seen = 0;
  int updates_while_off = 0;
  int power_ups = 0;
  bit check_first_after_up = 1'b0;
  int first_after_up_checked = 0;
  int off_edges = 0;
  int pin_sample = -1;
  int pin_beat = 0;

  // Unknown scan outputs are gathered and reported once, so that the run goes on
  logic [18:0] scan_unknown_bits = '0;
  int scan_unknown_edges = 0;
  longint scan_unknown_first = -1;
  longint scan_unknown_last = -1;

  // Load switch and power-good
  bit switch_good = 1'b0;
  int switch_count = 0;
  int loss_left = 0;
  bit rail_off = 1'b1;

  // Estimates and APB requests
  logic [78:0] est_pending [$];
  bit est_taken = 1'b0;
  case_event_t apb_queue [$];
  bit apb_busy = 1'b0;

  function automatic void fail(string text);
    errors++;
    $display("FAULT edge %0d sample %0d: %s", edge_index, stream_sample, text);
    if (errors >= ERROR_LIMIT) begin
      $display("power-cycle simulation FAIL: %0d faults, stopped at the limit", errors);
      $finish;
    end
  endfunction

  // Clocks
  // Each clk edge is placed from time 0, because half of 7.8125 ns is no whole number of ticks and the
  // rounding would otherwise add up.
  initial begin
    longint half_periods = 0;
    $display("power-cycle simulation: clk period %0.4f ns", clk_period_ns);
    if (!(clk_period_ns > 0.0)) begin
      $display("power-cycle simulation FAIL: clk period %0.4f ns", clk_period_ns);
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

  // Pseudo-random words for unlisted samples and the transmit bus
  function automatic logic [63:0] mix64(logic [63:0] seed);
    logic [63:0] value;
    value = seed + 64'h9E3779B97F4A7C15;
    value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
    value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
    return value ^ (value >> 31);
  endfunction

  function automatic logic [63:0] beat_data(int sample, int beat);
    if (case_samples.exists(sample)) begin
      return case_samples[sample][64 * beat +: 64];
    end
    return mix64({32'(sample), 30'd0, 2'(beat)});
  endfunction

  // Read the case file
  function automatic logic [319:0] hex_value(string text);
    logic [319:0] value;
    value = '0;
    for (int i = 0; i < text.len(); i++) begin
      byte character = text.getc(i);
      value = value << 4;
      if (character >= "0" && character <= "9") value[3:0] = 4'(character - "0");
      else if (character >= "a" && character <= "f") value[3:0] = 4'(character - "a" + 10);
      else if (character >= "A" && character <= "F") value[3:0] = 4'(character - "A" + 10);
    end
    return value;
  endfunction

  task automatic load_case(string path);
    int file;
    string line;
    string words[$];
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      $finish;
    end
    while ($fgets(line, file) > 0) begin
      case_event_t record;
      int start;
      words.delete();
      start = -1;
      for (int i = 0; i <= line.len(); i++) begin
        byte character = (i < line.len()) ? line.getc(i) : 8'h20;
        // Blanks are compared by code, because the simulator reads the escape "\r" as a letter.
        bit blank = character == 8'd32 || character == 8'd9 || character == 8'd10 || character == 8'd13;
        if (character == "#") break;
        if (blank && start >= 0) begin
          words.push_back(line.substr(start, i - 1));
          start = -1;
        end else if (!blank && start < 0) begin
          start = i;
        end
      end
      if (start >= 0) words.push_back(line.substr(start, line.len() - 1));
      if (words.size() == 0) continue;
      record.kind = words[0];
      record.sample = (words.size() > 1) ? words[1].atoi() : 0;
      case (words[0])
        "samples": sample_count = record.sample;
        "switch": begin
          switch_on_cycles = record.sample;
          switch_off_cycles = words[2].atoi();
        end
        "sample": begin
          logic [255:0] beats;
          for (int beat = 0; beat < 4; beat++) beats[64 * beat +: 64] = 64'(hex_value(words[beat + 2]));
          case_samples[record.sample] = beats;
        end
        "est": begin
          record.est = 79'(hex_value(words[2]));
          case_events.push_back(record);
        end
        "pg_loss", "reset", "preset", "gap": begin
          record.cycles = words[2].atoi();
          case_events.push_back(record);
        end
        "apb_write", "apb_read": begin
          record.address = 12'(hex_value(words[2]));
          record.data = 32'(hex_value(words[3]));
          case_events.push_back(record);
        end
        "count": begin
          count_names.push_back(words[1]);
          count_values.push_back(32'(hex_value(words[2])));
        end
        "weights": begin
          logic [319:0] weights;
          for (int element = 0; element < 16; element++) weights[20 * element +: 20] = 20'(hex_value(words[element + 1]));
          expected_weights.push_back(weights);
          expected_origin.push_back($sformatf("update %0d of the case", expected_weights.size()));
        end
        default: ;
      endcase
    end
    $fclose(file);
    foreach (case_events[i]) begin
      if (case_events[i].kind == "reset" || case_events[i].kind == "preset" || case_events[i].kind == "gap") begin
        fail($sformatf("record %s at sample %0d is not supported here", case_events[i].kind, case_events[i].sample));
      end
    end
    $display("case %s: %0d samples, %0d listed, %0d events, %0d weight updates, switch %0d/%0d cycles", path,
             sample_count, case_samples.size(), case_events.size(), expected_weights.size(), switch_on_cycles,
             switch_off_cycles);
  endtask

  // Partition outputs are unknown while the rail is down
  task automatic rail_down(int partition);
    case (partition)
      0: begin
        force dut.u_part0.acc_valid = 1'bx;
        force dut.u_part0.acc_data = 'x;
        force dut.u_part0.acc_energy = 'x;
        force dut.u_part0.scan_out = 'x;
      end
      1: begin
        force dut.u_part1.acc_valid = 1'bx;
        force dut.u_part1.acc_data = 'x;
        force dut.u_part1.acc_energy = 'x;
        force dut.u_part1.scan_out = 'x;
      end
      2: begin
        force dut.u_part2.acc_valid = 1'bx;
        force dut.u_part2.acc_data = 'x;
        force dut.u_part2.acc_energy = 'x;
        force dut.u_part2.scan_out = 'x;
      end
      default: begin
        force dut.u_part3.acc_valid = 1'bx;
        force dut.u_part3.acc_data = 'x;
        force dut.u_part3.acc_energy = 'x;
        force dut.u_part3.scan_out = 'x;
      end
    endcase
  endtask

  // Make every storage element of the partitions unknown
  // The partitions' clock pins are held low and their reset trees lifted ahead of the notifier edges, so that no
  // clock edge or reset can clear an element before the rail returns.
  task automatic lose_state();
    for (int partition = 0; partition < 4; partition++) state.hold(partition);
    #(STATE_UPSET_NS);
    for (int partition = 0; partition < 4; partition++) state.upset(partition);
  endtask

  // Count what stayed unknown until the rail came back, then hand the partitions back to their clock and reset
  task automatic restore_state();
    int registers;
    int latches;
    int gates;
    int words;
    registers = 0;
    latches = 0;
    gates = 0;
    words = 0;
    for (int partition = 0; partition < 4; partition++) begin
      registers += state.unknown_registers(partition);
      latches += state.unknown_latches(partition);
      gates += state.unknown_clock_gates(partition);
      words += state.unknown_words(partition);
    end
    state_losses++;
    $display("[edge %0d] VDD_TRK was down: %0d of %0d registers, %0d of %0d latches, %0d of %0d clock-gate latches (unknown or open to a known enable) and %0d of %0d SRAM words unknown%s",
             edge_index, registers, 4 * state.REGISTERS, latches, 4 * state.LATCHES, gates, 4 * state.CLOCK_GATES, words,
             4 * state.SRAM_WORDS, state.NETLIST ? "" : " (partition RTL, registers not modelled)");
    if (registers + latches + gates + words == 0) fail("no partition register, latch or SRAM word was unknown while VDD_TRK was down");
    if (registers < 4 * state.REGISTERS || latches < 4 * state.LATCHES || gates < 4 * state.CLOCK_GATES
        || words < 4 * state.SRAM_WORDS) begin
      fail("fewer partition registers, latches or SRAM words unknown than the netlist holds");
    end
    for (int partition = 0; partition < 4; partition++) state.restore(partition);
  endtask

  task automatic rail_up();
    restore_state();
    release dut.u_part0.acc_valid;
    release dut.u_part0.acc_data;
    release dut.u_part0.acc_energy;
    release dut.u_part0.scan_out;
    release dut.u_part1.acc_valid;
    release dut.u_part1.acc_data;
    release dut.u_part1.acc_energy;
    release dut.u_part1.scan_out;
    release dut.u_part2.acc_valid;
    release dut.u_part2.acc_data;
    release dut.u_part2.acc_energy;
    release dut.u_part2.scan_out;
    release dut.u_part3.acc_valid;
    release dut.u_part3.acc_data;
    release dut.u_part3.acc_energy;
    release dut.u_part3.scan_out;
  endtask

  // Lower the rail shortly after power-good, once the clamps have closed
  // The load switch drops power-good while VDD_TRK is still in range, so the
  // outputs turn unknown only after the gate-only clamp path has acted.
  always @(negedge trk_pwr_good) begin
    if (armed) begin
      #(RAIL_FALL_NS);
      if (!trk_pwr_good && !rail_off) begin
        rail_off = 1'b1;
        held_weights = wgt_data;
        registers_known = known_registers();
        for (int partition = 0; partition < 4; partition++) rail_down(partition);
        $display("[edge %0d] VDD_TRK down at sample %0d, partition outputs and state forced unknown", edge_index,
                 stream_sample);
        lose_state();
      end
    end
  end

  // Load switch: power-good follows the request after its delays
  function automatic logic next_power_good();
    if ((trk_pwr_req === 1'b1) == switch_good) begin
      switch_count = 0;
    end else begin
      switch_count++;
      if (!switch_good && switch_count >= switch_on_cycles) begin
        switch_good = 1'b1;
        switch_count = 0;
      end else if (switch_good && switch_count >= switch_off_cycles) begin
        switch_good = 1'b0;
        switch_count = 0;
      end
    end
    if (loss_left > 0) loss_left--;
    return switch_good && loss_left == 0;
  endfunction

  // Case events of one sample time
  function automatic void fire_events(int sample);
    while (next_event < case_events.size() && case_events[next_event].sample <= sample) begin
      case_event_t record = case_events[next_event];
      next_event++;
      case (record.kind)
        "est": est_pending.push_back(record.est);
        "pg_loss": begin
          $display("[edge %0d] power-good lost for %0d cycles at sample %0d", edge_index, record.cycles, sample);
          loss_left = record.cycles + 1;
        end
        default: apb_queue.push_back(record);
      endcase
    end
  endfunction

  // Falling clk edge: drive the inputs
  always @(negedge clk) begin
    logic good;

    // Sample stream
    if (stream_on) begin
      if (stream_beat == 0) begin
        if (stream_sample % 5000 == 0) $display("[edge %0d] sample %0d", edge_index, stream_sample);
        fire_events(stream_sample);
      end
      smp_valid = 1'b1;
      smp_data = beat_data(stream_sample, stream_beat);
      pin_sample = stream_sample;
      pin_beat = stream_beat;
      stream_beat++;
      if (stream_beat == 4) begin
        stream_beat = 0;
        stream_sample++;
        if (stream_sample >= last_sample) stream_on = 1'b0;
      end
    end else begin
      smp_valid = 1'b0;
      smp_data = '0;
      pin_sample = -1;
    end

    // Power-good, with the rail back before power-good rises
    good = next_power_good();
    if (good && rail_off && armed) begin
      rail_off = 1'b0;
      rail_up();
      power_ups++;
      check_first_after_up = 1'b1;
      $display("[edge %0d] VDD_TRK up at sample %0d (power-up %0d)", edge_index, stream_sample, power_ups);
    end
    trk_pwr_good = good;

    // Estimates in order
    if (est_taken) begin
      est_taken = 1'b0;
      est_valid = 1'b0;
    end
    if (!est_valid && est_pending.size() > 0) begin
      est_data = est_pending.pop_front();
      est_valid = 1'b1;
    end

    // Transmit bus from the west neighbour
    tx_in_data = {mix64(64'(edge_index) ^ 64'h1111), mix64(64'(edge_index) ^ 64'h2222),
                  mix64(64'(edge_index) ^ 64'h3333)};
    tx_in_valid = mix64(64'(edge_index) ^ 64'h4444) > 64'h4000000000000000;
  end

  // Block outputs must never be unknown once out of reset
  function automatic void check_known(string edge_name);
    if ($isunknown({est_ready, wgt_update, tx_out_valid, trk_pwr_req})) begin
      fail($sformatf("unknown control output at %s: est_ready %b wgt_update %b tx_out_valid %b trk_pwr_req %b",
                     edge_name, est_ready, wgt_update, tx_out_valid, trk_pwr_req));
    end
    if ($isunknown(wgt_data)) fail($sformatf("unknown bits on wgt_data at %s: %h", edge_name, wgt_data));
    if ($isunknown(tx_out_data)) fail($sformatf("unknown bits on tx_out_data at %s", edge_name));
    if ($isunknown(scan_out)) begin
      for (int chain = 0; chain < 19; chain++) begin
        if ($isunknown(scan_out[chain])) scan_unknown_bits[chain] = 1'b1;
      end
      if (scan_unknown_edges == 0) scan_unknown_first = edge_index;
      scan_unknown_last = edge_index;
      scan_unknown_edges++;
    end
    if ($isunknown({apb_prdata, apb_pready, apb_pslverr})) begin
      fail($sformatf("unknown APB output at %s: prdata %h pready %b pslverr %b", edge_name, apb_prdata, apb_pready,
                     apb_pslverr));
    end
  endfunction

  always @(negedge clk) begin
    if (armed) check_known("a falling clk edge");
  end

  always @(posedge pclk) begin
    if (apb_armed) check_known("a pclk edge");
  end

  // Rising clk edge: outputs, transmit bus and weights
  always @(posedge clk) begin
    logic [192:0] tx_in_now;
    logic [192:0] tx_out_now;
    edge_index++;
    if (armed) begin
      check_known("a rising clk edge");
      if (rail_off) off_edges++;

      // Transmit bus, two edges later, whatever the partitions do
      tx_in_now = {tx_in_valid, tx_in_data};
      tx_out_now = {tx_out_valid, tx_out_data};
      if (edge_index - rst_rise_edge > 6 && tx_out_now !== tx_in_seen[1]) begin
        fail($sformatf("tx_out %b/%h is not tx_in of two edges before %b/%h", tx_out_valid, tx_out_data,
                       tx_in_seen[1][192], tx_in_seen[1][191:0]));
      end

      // No register of the top catches an unknown while VDD_TRK is down
      if (rail_off && $isunknown(probe.state & registers_known)) begin
        logic [REGISTER_WIDTH-1:0] known = known_registers();
        for (int index = 0; index < probe.COUNT; index++) begin
          if (registers_known[index] && !known[index] && register_faults < 10) begin
            fail($sformatf("register %s turned unknown while VDD_TRK is down", probe.name_of(index)));
            register_faults++;
          end
        end
        registers_known &= known;
      end

      // Weights held while VDD_TRK is down
      if (rail_off) begin
        if (wgt_update !== 1'b0) begin
          updates_while_off++;
          fail("wgt_update while VDD_TRK is down");
        end
        if (wgt_data !== held_weights) fail("wgt_data changed while VDD_TRK is down");
      end

      // Weights against the model's, in order
      if (wgt_update === 1'b1) begin
        updates_seen++;
        if (expected_weights.size() == 0) begin
          fail($sformatf("wgt_update %0d with no update expected: %h", updates_seen, wgt_data));
        end else begin
          logic [319:0] expected = expected_weights.pop_front();
          string origin = expected_origin.pop_front();
          if (wgt_data !== expected) begin
            fail($sformatf("weights of update %0d differ from %s: %h, expected %h", updates_seen, origin, wgt_data,
                           expected));
          end else begin
            $display("[edge %0d] wgt_update %0d matches %s%s", edge_index, updates_seen, origin,
                     check_first_after_up ? $sformatf(", the first after power-up %0d", power_ups) : "");
          end
          if (check_first_after_up) first_after_up_checked++;
        end
        check_first_after_up = 1'b0;
      end else if (wgt_data !== last_weights) begin
        fail("wgt_data changed without wgt_update");
      end
    end
    tx_in_seen[1] = tx_in_seen[0];
    tx_in_seen[0] = {tx_in_valid, tx_in_data};
    last_weights = wgt_data;
    if (armed && est_valid && est_ready === 1'b1) est_taken = 1'b1;
  end

  function automatic logic [11:0] counter_address(string name);
    case (name)
      "HDR_ACCEPT": return 12'h200;
      "HDR_DROP_STREAM": return 12'h204;
      "HDR_DROP_OFF": return 12'h208;
      "WIN_DROP": return 12'h20C;
      "WIN_DONE": return 12'h210;
      "SLIP": return 12'h214;
      "ZERO_ENERGY": return 12'h218;
      "WGT_UPDATE": return 12'h21C;
      "RESULT_CANCEL": return 12'h220;
      default: begin
        fail($sformatf("unknown counter %s", name));
        return 12'hFFC;
      end
    endcase
  endfunction

  // One APB access
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error);
    int cycles;
    apb_busy = 1'b1;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge pclk);
    apb_penable = 1'b1;
    cycles = 0;
    forever begin
      @(posedge pclk);
      cycles++;
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end
      if (cycles >= APB_HANG_CYCLES) begin
        fail($sformatf("APB access of %03h hangs", address));
        error = 1'b1;
        break;
      end
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_busy = 1'b0;
  endtask

  task automatic apb_worker();
    forever begin
      case_event_t record;
      logic [31:0] data;
      bit error;
      if (apb_queue.size() == 0) begin
        @(posedge pclk);
        continue;
      end
      record = apb_queue.pop_front();
      if (record.kind == "apb_write") begin
        apb_access(1'b1, record.address, record.data, data, error);
        $display("[edge %0d] APB write %03h = %08h at sample %0d%s", edge_index, record.address, record.data,
                 record.sample, record.address == PWR_CMD ? " (PWR_CMD)" : "");
      end else begin
        apb_access(1'b0, record.address, '0, data, error);
        $display("[edge %0d] APB read %03h = %08h at sample %0d", edge_index, record.address, data, record.sample);
        if (error || data !== record.data) begin
          fail($sformatf("APB read of %03h returned %08h (pslverr %b), expected %08h", record.address, data, error,
                         record.data));
        end
      end
    end
  endtask

  // Power-good losses at the capture of a result, after the case
  localparam int LOSS_CYCLES = 120;
  localparam real LOSS_DELAY_NS = 0.5;
  localparam int CAPTURE_TAIL_SAMPLES = 300;
  localparam int UP_RESET_CYCLES = 16;
  localparam int UP_OPEN_CYCLES = 4;
  localparam int SETTLED_UP_EDGES = 8;
  localparam int RECOVERY_LIMIT = 4000;
  localparam logic [2:0] STATE_UP = 3'd0;
  localparam logic [2:0] STATE_UP_WAIT = 3'd3;
  localparam logic [2:0] STATE_UP_RESET = 3'd4;
  localparam logic [2:0] STATE_UP_OPEN = 3'd5;

  int state_bit [3];
  int capture_bit [4];
  logic [2:0] state_flip = '0;
  logic [3:0] capture_flip = '0;

  // Substring search
  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Registers of the sequencer's state and of the result capture, found by name
  function automatic bit find_probes();
    for (int bit_index = 0; bit_index < 3; bit_index++) state_bit[bit_index] = -1;
    for (int part = 0; part < 4; part++) capture_bit[part] = -1;
    for (int index = 0; index < probe.COUNT; index++) begin
      string name = probe.name_of(index);
      for (int bit_index = 0; bit_index < 3; bit_index++) begin
        if (contains(name, $sformatf("u_pwrseq.state_q[%0d]", bit_index))) state_bit[bit_index] = index;
      end
      for (int part = 0; part < 4; part++) begin
        if (contains(name, $sformatf("u_core.u_gather.valid_q[%0d]", part))) capture_bit[part] = index;
      end
    end
    foreach (state_bit[i]) if (state_bit[i] < 0) return 1'b0;
    foreach (capture_bit[i]) if (capture_bit[i] < 0) return 1'b0;
    return 1'b1;
  endfunction

  // Sequencer state and capture register through the probe
  function automatic logic [2:0] power_state();
    return state_flip ^ {probe.state[state_bit[2]], probe.state[state_bit[1]], probe.state[state_bit[0]]};
  endfunction

  function automatic logic [3:0] captured();
    return capture_flip ^ {probe.state[capture_bit[3]], probe.state[capture_bit[2]], probe.state[capture_bit[1]],
                           probe.state[capture_bit[0]]};
  endfunction

  // Partition ports ahead of the clamps
  function automatic logic [3:0] partition_valid();
    return {dut.u_part3.acc_valid, dut.u_part2.acc_valid, dut.u_part1.acc_valid, dut.u_part0.acc_valid};
  endfunction

  function automatic logic [3:0] partition_reset_n();
    return {dut.u_part3.rst_n, dut.u_part2.rst_n, dut.u_part1.rst_n, dut.u_part0.rst_n};
  endfunction

  // Reset both domains and arm the checks again
  task automatic reset_block();
    @(negedge clk);
    armed = 1'b0;
    apb_armed = 1'b0;
    stream_on = 1'b0;
    est_pending.delete();
    est_valid = 1'b0;
    est_taken = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);

    // Synthesis may keep a register's complement, so take each probed bit's polarity from its reset value
    state_flip = '0;
    capture_flip = '0;
    state_flip = power_state() ^ STATE_UP_WAIT;
    capture_flip = captured();
    if ($isunknown({state_flip, capture_flip})) fail("unknown sequencer state or capture register in reset");
    rst_n = 1'b1;
    presetn = 1'b1;
    rst_rise_edge = edge_index;
    apb_armed = 1'b1;
    repeat (4) @(posedge clk);
    last_weights = wgt_data;
    held_weights = wgt_data;
    armed = 1'b1;
    repeat (START_CYCLES - 4) @(negedge clk);
  endtask

  // Read a register and report it against its expected value
  task automatic read_check(logic [11:0] address, logic [31:0] expected, string label);
    logic [31:0] data;
    bit error;
    apb_access(1'b0, address, '0, data, error);
    if (error || data !== expected) begin
      fail($sformatf("%s reads %h (pslverr %b), expected %h", label, data, error, expected));
    end else begin
      $display("[edge %0d] %s = %0h, as expected", edge_index, label, data);
    end
  endtask

  // One loss of power-good at offset cycles from the capture edge of the second result
  task automatic capture_loss_case(int offset, string label, logic [319:0] held, int target);
    longint first_row;
    longint first_rise;
    longint second_row;
    longint rise_edge;
    longint capture_edge;
    longint loss_edge;
    longint dropped_after;
    int rows;
    logic previous;
    logic [3:0] valid_seen;
    logic [3:0] capture_seen;
    logic [2:0] states [$];
    int lengths [$];
    int updates;
    int faults_before;
    int settled;
    string text;

    faults_before = errors;
    reset_block();
    expected_weights.delete();
    expected_origin.delete();
    expected_weights.push_back(held);
    expected_origin.push_back($sformatf("the first result of %s", label));
    next_event = 0;
    stream_sample = 0;
    stream_beat = 0;
    last_sample = target + CAPTURE_TAIL_SAMPLES;
    stream_on = 1'b1;
    read_check(12'h220, 32'h0, {label, ": RESULT_CANCEL after the reset"});

    // Time the second result from the first: the last row read, then acc_valid
    first_row = -1;
    first_rise = -1;
    second_row = -1;
    rows = 0;
    previous = 1'b0;
    while (second_row < 0 && stream_on) begin
      @(negedge clk);
      #(clk_period_ns / 4.0);
      if (dut.u_part0.rd_en === 1'b1 && dut.u_part0.rd_last === 1'b1) begin
        rows++;
        if (rows == 1) first_row = edge_index + 1;
        if (rows == 2) second_row = edge_index + 1;
      end
      if (dut.u_part0.acc_valid === 1'b1 && previous !== 1'b1 && first_rise < 0) first_rise = edge_index;
      previous = dut.u_part0.acc_valid;
    end
    if (first_row < 0 || first_rise < 0 || second_row < 0 || first_rise > second_row) begin
      fail($sformatf("%s: no two windows with a result between them (rows at %0d and %0d, acc_valid at %0d)", label,
                     first_row, second_row, first_rise));
      return;
    end
    rise_edge = second_row + (first_rise - first_row);
    capture_edge = rise_edge + 1;
    loss_edge = capture_edge + offset;
    $display("[edge %0d] %s: last rows at edges %0d and %0d, first acc_valid at edge %0d, so the second rises at edge %0d and is captured at edge %0d; power-good falls %0.1f ns after edge %0d",
             edge_index, label, first_row, second_row, first_rise, rise_edge, capture_edge, LOSS_DELAY_NS, loss_edge);

    // Check the partitions' acc_valid and the capture register just after their edges, dropping power-good on the way
    while (edge_index < rise_edge - 1) @(negedge clk);
    @(posedge clk);
    #(LOSS_DELAY_NS / 2.0);
    valid_seen = partition_valid();
    if (offset < 0) begin
      #(LOSS_DELAY_NS / 2.0);
      trk_pwr_good = 1'b0;
      loss_left = LOSS_CYCLES + 1;
      dropped_after = edge_index;
    end
    @(posedge clk);
    #(LOSS_DELAY_NS / 2.0);
    capture_seen = captured();
    if (offset == 0) begin
      #(LOSS_DELAY_NS / 2.0);
    end else if (offset > 0) begin
      while (edge_index < loss_edge - 1) @(negedge clk);
      @(posedge clk);
      #(LOSS_DELAY_NS);
    end
    if (offset >= 0) begin
      trk_pwr_good = 1'b0;
      loss_left = LOSS_CYCLES + 1;
      dropped_after = edge_index;
    end
    if (dropped_after != loss_edge) begin
      fail($sformatf("%s: power-good dropped after edge %0d instead of %0d", label, dropped_after, loss_edge));
    end
    if (valid_seen !== 4'b1111) begin
      fail($sformatf("%s: partition acc_valid %b after edge %0d, expected all four high", label, valid_seen, rise_edge));
    end
    if (capture_seen !== ((offset < 0) ? 4'b0000 : 4'b1111)) begin
      fail($sformatf("%s: capture register %b after edge %0d", label, capture_seen, capture_edge));
    end else begin
      $display("[edge %0d] %s: acc_valid %b at the partitions after edge %0d, capture register %b after edge %0d",
               edge_index, label, valid_seen, rise_edge, capture_seen, capture_edge);
    end

    // Follow the sequencer, the clamps and the partition reset each cycle until UP has settled
    updates = 0;
    settled = 0;
    for (int waited = 0; waited < RECOVERY_LIMIT && settled < SETTLED_UP_EDGES; waited++) begin
      logic [2:0] state;
      logic open;
      logic [3:0] partition_reset;
      @(negedge clk);
      #(clk_period_ns / 4.0);
      state = power_state();
      open = dut.\u_pwrseq.u_open_test_gate .X;
      partition_reset = partition_reset_n();
      if (wgt_update !== 1'b0) updates++;
      if (trk_pwr_req !== 1'b1) fail($sformatf("%s: trk_pwr_req %b in the recovery", label, trk_pwr_req));
      if (states.size() == 0 || states[$] !== state) begin
        states.push_back(state);
        lengths.push_back(1);
      end else begin
        lengths[$]++;
      end
      if (states.size() > 1 && state === STATE_UP) begin
        settled++;
        if (open !== 1'b1) fail($sformatf("%s: clamps closed in UP after the recovery", label));
      end else if (open !== 1'b0) begin
        fail($sformatf("%s: clamps open in state %0d after the loss", label, state));
      end
      if ((state === STATE_UP_WAIT || state === STATE_UP_RESET) && partition_reset !== 4'b0000) begin
        fail($sformatf("%s: partition reset %b in state %0d", label, partition_reset, state));
      end
      if ((state === STATE_UP_OPEN || state === STATE_UP) && partition_reset !== 4'b1111) begin
        fail($sformatf("%s: partition reset %b in state %0d", label, partition_reset, state));
      end
    end

    // The states must be UP, UP_WAIT, UP_RESET for 16 cycles, UP_OPEN for 4 and UP
    text = "";
    foreach (states[i]) text = {text, $sformatf(" %0d x%0d", states[i], lengths[i])};
    $display("[edge %0d] %s: sequencer states after the loss (code x cycles):%s", edge_index, label, text);
    if (states.size() != 5 || states[0] !== STATE_UP || lengths[0] > 4 || states[1] !== STATE_UP_WAIT
        || states[2] !== STATE_UP_RESET || lengths[2] != UP_RESET_CYCLES || states[3] !== STATE_UP_OPEN
        || lengths[3] != UP_OPEN_CYCLES || states[4] !== STATE_UP) begin
      fail($sformatf("%s: the sequencer did not go UP, UP_WAIT, UP_RESET (16), UP_OPEN (4), UP", label));
    end

    // Registers and weights once the stream has run out
    while (stream_on) begin
      @(posedge clk);
      if (wgt_update !== 1'b0) updates++;
    end
    repeat (100) @(posedge clk);
    if (updates != 0) fail($sformatf("%s: %0d wgt_update pulses after the loss", label, updates));
    read_check(12'h220, (offset < 0) ? 32'h0 : 32'h1, {label, ": RESULT_CANCEL"});
    read_check(12'h21C, 32'h1, {label, ": WGT_UPDATE"});
    read_check(12'h108, 32'h4, {label, ": PWR_ERR"});
    read_check(12'h104, 32'h38, {label, ": PWR_STATUS"});
    for (int element = 0; element < 16; element++) begin
      logic [31:0] data;
      bit error;
      apb_access(1'b0, 12'h180 + 12'(4 * element), '0, data, error);
      if (error || data[19:0] !== held[20 * element +: 20]) begin
        fail($sformatf("%s: WGT %0d reads %h (pslverr %b), expected the held %h", label, element, data[19:0], error,
                       held[20 * element +: 20]));
      end
    end
    if (wgt_data !== held) fail($sformatf("%s: wgt_data %h is not the first result's weights %h", label, wgt_data, held));
    if (expected_weights.size() != 0) fail($sformatf("%s: the first result's update never came", label));
    $display("[edge %0d] %s: %0d wgt_update after the loss, wgt_data and WGT 0 to 15 hold the first result's weights, %0s",
             edge_index, label, updates, errors == faults_before ? "no fault" : $sformatf("%0d faults", errors - faults_before));
  endtask

  // Keep the traffic case's first two frames, up to the estimate of the second
  task automatic load_two_results(input string path, output int target, output bit loaded);
    int estimates;
    case_event_t kept [$];

    loaded = 1'b0;
    target = -1;
    case_samples.delete();
    case_events.delete();
    expected_weights.delete();
    expected_origin.delete();
    count_names.delete();
    count_values.delete();
    load_case(path);
    if (!find_probes()) begin
      fail("no register of the sequencer's state or of the result capture found in the netlist");
      return;
    end
    estimates = 0;
    foreach (case_events[i]) begin
      if (case_events[i].kind == "est") begin
        estimates++;
        if (estimates == 2) target = case_events[i].sample;
      end
      if (estimates <= 2 && case_events[i].kind == "est") kept.push_back(case_events[i]);
    end
    if (target < 0 || expected_weights.size() < 2) begin
      fail($sformatf("%s has fewer than two frames with results", path));
      return;
    end
    case_events = kept;
    loaded = 1'b1;
  endtask

  // Play the traffic case's first two frames three times, with a loss around the second capture
  task automatic capture_loss_phase(string path);
    logic [319:0] held;
    int target;
    bit loaded;
    int offsets [3];
    string labels [3];

    load_two_results(path, target, loaded);
    if (!loaded) return;
    held = expected_weights[0];
    if (held === expected_weights[1]) fail("the two results have equal weights, so a commit could not be told from a hold");

    offsets = '{-1, 0, 1};
    labels = '{"capture loss before", "capture loss at", "capture loss after"};
    for (int index = 0; index < 3; index++) begin
      $display("[edge %0d] %s: power-good falls %0d cycle(s) from the capture edge of a result", edge_index,
               labels[index], offsets[index]);
      capture_loss_case(offsets[index], labels[index], held, target);
    end
  endtask

  // Weight hold across a power cycle
  localparam logic [11:0] WHOLD = 12'h11C;
  localparam logic [2:0] STATE_OFF = 3'd2;
  // The normalizer commits a result 22 cycles after its capture. The hold is
  // judged 64 cycles after the capture to stay clear of that commit.
  localparam int HOLD_SETTLE_CYCLES = 64;

  bit results_tracked = 1'b0;
  logic results_previous = 1'b0;
  longint result_rises [$];

  // Record each rise of acc_valid at the partitions
  always @(posedge clk) begin
    if (results_tracked) begin
      #(clk_period_ns / 4.0);
      if (dut.u_part0.acc_valid === 1'b1 && results_previous !== 1'b1) result_rises.push_back(edge_index);
      results_previous = dut.u_part0.acc_valid;
    end
  end

  // Write a register, failing on pslverr
  task automatic write_check(logic [11:0] address, logic [31:0] data, string label);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, data, unused, error);
    if (error) begin
      fail($sformatf("%s: write of %h to %03h answered with pslverr", label, data, address));
    end else begin
      $display("[edge %0d] %s: wrote %0h to %03h", edge_index, label, data, address);
    end
  endtask

  // Wait until the sequencer has stayed in one state for a few cycles
  task automatic wait_state(logic [2:0] state, string label);
    int settled;
    settled = 0;
    for (int waited = 0; waited < RECOVERY_LIMIT && settled < SETTLED_UP_EDGES; waited++) begin
      @(negedge clk);
      #(clk_period_ns / 4.0);
      settled = (power_state() === state) ? settled + 1 : 0;
    end
    if (settled < SETTLED_UP_EDGES) begin
      fail($sformatf("%s: the sequencer did not settle in state %0d within %0d cycles (state %0d)", label, state,
                     RECOVERY_LIMIT, power_state()));
    end else begin
      $display("[edge %0d] %s: sequencer in state %0d", edge_index, label, state);
    end
  endtask

  // Compare wgt_data and WGT 0 to 15 with one set of weights
  task automatic weights_check(logic [319:0] expected, string label);
    int faults_before;
    faults_before = errors;
    for (int element = 0; element < 16; element++) begin
      logic [31:0] data;
      bit error;
      apb_access(1'b0, 12'h180 + 12'(4 * element), '0, data, error);
      if (error || data[19:0] !== expected[20 * element +: 20]) begin
        fail($sformatf("%s: WGT %0d reads %h (pslverr %b), expected %h", label, element, data[19:0], error,
                       expected[20 * element +: 20]));
      end
    end
    if (wgt_data !== expected) fail($sformatf("%s: wgt_data %h, expected %h", label, wgt_data, expected));
    if (errors == faults_before) begin
      $display("[edge %0d] %s: wgt_data and WGT 0 to 15 as expected", edge_index, label);
    end
  endtask

  // Set the hold, cycle the partitions' power, hold the first result and pass the second
  task automatic hold_cycle_phase(string path);
    string label;
    logic [319:0] start_weights;
    logic [319:0] second;
    int target;
    bit loaded;
    int updates_before;
    int faults_before;
    longint cleared_edge;

    label = "hold cycle";
    load_two_results(path, target, loaded);
    if (!loaded) return;
    second = expected_weights[1];
    faults_before = errors;
    reset_block();
    expected_weights.delete();
    expected_origin.delete();
    start_weights = wgt_data;
    updates_before = updates_seen;
    if (start_weights === second) fail($sformatf("%s: the second result equals the reset weights", label));
    $display("[edge %0d] %s: WHOLD set, partitions cycled by PWR_CMD, then the first two results of %s", edge_index,
             label, path);

    // Set the hold
    write_check(WHOLD, 32'h1, {label, ": WHOLD"});
    read_check(WHOLD, 32'h1, {label, ": WHOLD after the write"});

    // Power down by command
    wait_state(STATE_UP, {label, ": after the reset"});
    write_check(PWR_CMD, 32'h1, {label, ": PWR_CMD"});
    wait_state(STATE_OFF, {label, ": after the power-down"});
    if (!rail_off) fail($sformatf("%s: VDD_TRK still up in OFF", label));
    read_check(12'h104, 32'h2, {label, ": PWR_STATUS in OFF"});
    read_check(WHOLD, 32'h1, {label, ": WHOLD in OFF"});
    if (wgt_data !== start_weights) fail($sformatf("%s: wgt_data changed in the power-down", label));

    // Power up by command
    write_check(PWR_CMD, 32'h2, {label, ": PWR_CMD"});
    wait_state(STATE_UP, {label, ": after the power-up"});
    if (rail_off) fail($sformatf("%s: VDD_TRK still down in UP", label));
    read_check(12'h104, 32'h38, {label, ": PWR_STATUS in UP"});
    read_check(WHOLD, 32'h1, {label, ": WHOLD after the power-up"});
    if (wgt_data !== start_weights) fail($sformatf("%s: wgt_data changed in the power cycle", label));
    if (updates_seen != updates_before) fail($sformatf("%s: wgt_update in the power cycle", label));

    // Replay the first two results with the hold set
    result_rises.delete();
    results_previous = 1'b0;
    results_tracked = 1'b1;
    next_event = 0;
    stream_sample = 0;
    stream_beat = 0;
    last_sample = target + CAPTURE_TAIL_SAMPLES;
    stream_on = 1'b1;
    while (result_rises.size() == 0 && stream_on) @(negedge clk);
    if (result_rises.size() == 0) begin
      fail($sformatf("%s: no result from the partitions", label));
      results_tracked = 1'b0;
      return;
    end
    while (edge_index < result_rises[0] + 1 + HOLD_SETTLE_CYCLES) @(negedge clk);
    $display("[edge %0d] %s: first result captured at edge %0d", edge_index, label, result_rises[0] + 1);

    // First result held
    if (updates_seen != updates_before) begin
      fail($sformatf("%s: %0d wgt_update for the held first result", label, updates_seen - updates_before));
    end
    weights_check(start_weights, {label, ": first result held"});

    // Clear the hold ahead of the second capture
    expected_weights.push_back(second);
    expected_origin.push_back($sformatf("the second result of %s", label));
    write_check(WHOLD, 32'h0, {label, ": WHOLD"});
    read_check(WHOLD, 32'h0, {label, ": WHOLD after the clear"});
    cleared_edge = edge_index;

    // Second result applied
    while (stream_on) @(posedge clk);
    repeat (100) @(posedge clk);
    results_tracked = 1'b0;
    if (result_rises.size() < 2) begin
      fail($sformatf("%s: no second result from the partitions", label));
    end else if (result_rises[1] + 1 <= cleared_edge) begin
      fail($sformatf("%s: second result captured at edge %0d, before the hold was cleared at edge %0d", label,
                     result_rises[1] + 1, cleared_edge));
    end else begin
      $display("[edge %0d] %s: hold cleared at edge %0d, second result captured at edge %0d", edge_index, label,
               cleared_edge, result_rises[1] + 1);
    end
    if (updates_seen - updates_before != 1) begin
      fail($sformatf("%s: %0d wgt_update pulses, expected exactly one", label, updates_seen - updates_before));
    end
    if (expected_weights.size() != 0) fail($sformatf("%s: the second result's update never came", label));
    weights_check(second, {label, ": second result applied"});
    read_check(12'h21C, 32'h1, {label, ": WGT_UPDATE"});
    read_check(12'h220, 32'h0, {label, ": RESULT_CANCEL"});
    $display("[edge %0d] %s: %0d wgt_update, %0s", edge_index, label, updates_seen - updates_before,
             errors == faults_before ? "no fault" : $sformatf("%0d faults", errors - faults_before));
  endtask

  // Power-up checks at the clamp opening
  // A row is written three edges after its fourth beat is sampled at the pins, so 16 edges cover every beat phase.
  localparam int ROW_WRITE_EDGES = 16;
  localparam int BUFFER_ROWS = 512;

  logic clamps_before = 1'b0;
  logic [3:0] released_before;
  logic [73:0] buffer_before [4];
  int watch_sample = -1;
  int watch_phase = 0;
  longint watch_open = -1;
  longint watch_written [4];
  logic [63:0] watch_data [4];
  logic [63:0] watch_word [4];
  int clamp_openings = 0;
  int released_openings = 0;
  int idle_openings = 0;
  int phase_written [4] = '{0, 0, 0, 0};
  longint last_open_edge = -1;

  // Row of one sample time in a partition's buffer, element k at bits 16k + 15 to 16k
  function automatic logic [63:0] expected_row(int sample, int partition);
    logic [63:0] row;
    for (int beat = 0; beat < 4; beat++) row[16 * beat +: 16] = beat_data(sample, beat)[16 * partition +: 16];
    return row;
  endfunction

  // Sample the reset synchronizers and the buffer ports late in each cycle, as the next edge sees them
  always @(negedge clk) begin
    #(clk_period_ns / 4.0);
    released_before = state.reset_released();
    for (int partition = 0; partition < 4; partition++) buffer_before[partition] = state.buffer_port(partition);
  end

  // Judge the write of the first counted sample time
  function automatic void finish_row_check();
    int row;
    int faults_before;
    string edges;
    row = watch_sample % BUFFER_ROWS;
    faults_before = errors;
    edges = "";
    for (int partition = 0; partition < 4; partition++) begin
      logic [63:0] expected = expected_row(watch_sample, partition);
      if (watch_written[partition] < 0) begin
        fail($sformatf("partition %0d: sample time %0d, the first counted after the clamp opening at edge %0d (beat %0d), was not written to row %0d within %0d edges; the row holds %h",
                       partition, watch_sample, watch_open, watch_phase, row, ROW_WRITE_EDGES,
                       state.buffer_word(partition, row)));
      end else if (watch_data[partition] !== expected) begin
        fail($sformatf("partition %0d: row %0d written at edge %0d with %h, expected sample time %0d's %h", partition, row,
                       watch_written[partition], watch_data[partition], watch_sample, expected));
      end else if (watch_word[partition] !== expected) begin
        fail($sformatf("partition %0d: row %0d holds %h after its write at edge %0d, expected %h", partition, row,
                       watch_word[partition], watch_written[partition], expected));
      end else begin
        edges = {edges, $sformatf(" %0d", watch_written[partition])};
      end
    end
    if (errors == faults_before) begin
      phase_written[watch_phase]++;
      $display("[edge %0d] clamps opened at beat %0d: sample time %0d written to row %0d of each buffer at edges%s",
               edge_index, watch_phase, watch_sample, row, edges);
    end
    watch_sample = -1;
  endfunction

  // The clamps opened at this edge: reset synchronizers, then follow the first counted sample time
  // A sample time counts when its beat 0 is sampled at the pins at the opening edge or later.
  function automatic void clamps_opened();
    clamp_openings++;
    last_open_edge = edge_index;
    if (released_before !== 4'b1111) begin
      fail($sformatf("reset synchronizer outputs %b at the clamp opening at edge %0d, expected 1111 in state UP",
                     released_before, edge_index));
    end else begin
      released_openings++;
    end
    if (pin_sample < 0 || pin_sample + 1 >= last_sample || watch_sample >= 0) begin
      idle_openings++;
      $display("[edge %0d] clamps open, reset synchronizers %b, no running stream to follow", edge_index, released_before);
      return;
    end
    watch_phase = pin_beat;
    watch_sample = (pin_beat == 0) ? pin_sample : pin_sample + 1;
    watch_open = edge_index;
    for (int partition = 0; partition < 4; partition++) watch_written[partition] = -1;
    $display("[edge %0d] clamps open at beat %0d of sample time %0d, reset synchronizers %b, first counted sample time %0d",
             edge_index, pin_beat, pin_sample, released_before, watch_sample);
  endfunction

  always @(posedge clk) begin
    logic open;
    #(clk_period_ns / 4.0);

    // Buffer writes at this edge, and the word that the SRAM holds after them
    if (watch_sample >= 0) begin
      for (int partition = 0; partition < 4; partition++) begin
        if (buffer_before[partition][73] === 1'b1 && buffer_before[partition][72:64] === 9'(watch_sample % BUFFER_ROWS)
            && watch_written[partition] < 0) begin
          watch_written[partition] = edge_index;
          watch_data[partition] = buffer_before[partition][63:0];
          watch_word[partition] = state.buffer_word(partition, watch_sample % BUFFER_ROWS);
        end
      end
      if (edge_index >= watch_open + ROW_WRITE_EDGES) finish_row_check();
    end

    open = dut.\u_pwrseq.u_open_test_gate .X;
    if (open === 1'b1 && clamps_before === 1'b0) clamps_opened();
    clamps_before = open;
  end

  // Power-ups with the clamp opening at each beat of a running stream
  // The first power-up measures the delay from power-good to the opening, the others return power-good at the
  // beat that puts the opening on a phase still missing.
  localparam int PHASE_ATTEMPTS = 8;
  localparam int PHASE_OFF_CYCLES = 64;
  localparam int PHASE_HOLD_CYCLES = 100000;
  localparam int PHASE_STREAM_SAMPLES = 100000;

  task automatic beat_phase_cycles();
    string label;
    int written_before [4];
    int delay;
    int faults_before;

    label = "beat phases";
    faults_before = errors;
    reset_block();
    case_events.delete();
    expected_weights.delete();
    expected_origin.delete();
    next_event = 0;
    stream_sample = 0;
    stream_beat = 0;
    last_sample = PHASE_STREAM_SAMPLES;
    stream_on = 1'b1;
    wait_state(STATE_UP, {label, ": after the reset"});
    repeat (ROW_WRITE_EDGES) @(posedge clk);
    written_before = phase_written;
    delay = -1;
    $display("[edge %0d] %s: power-good losses during a running stream, the clamps to open at beats 0, 1, 2 and 3",
             edge_index, label);

    for (int attempt = 0; attempt < PHASE_ATTEMPTS; attempt++) begin
      int wanted;
      int rise_beat;
      longint rise_edge;

      wanted = -1;
      for (int phase = 3; phase >= 0; phase--) if (phase_written[phase] == written_before[phase]) wanted = phase;
      if (wanted < 0) break;

      // Drop power-good and wait in UP_WAIT with the rail down
      @(posedge clk);
      #(clk_period_ns / 4.0);
      loss_left = PHASE_HOLD_CYCLES;
      wait_state(STATE_UP_WAIT, {label, ": after the loss"});
      repeat (PHASE_OFF_CYCLES) @(posedge clk);

      // Return power-good at the next falling edge, once that edge drives the beat wanted
      #(clk_period_ns / 4.0);
      while (delay >= 0 && stream_beat != (wanted - delay % 4 + 4) % 4) begin
        @(posedge clk);
        #(clk_period_ns / 4.0);
      end
      rise_beat = stream_beat;
      rise_edge = edge_index + 1;
      loss_left = 1;
      wait_state(STATE_UP, {label, ": after the power-up"});
      repeat (ROW_WRITE_EDGES) @(posedge clk);
      if (last_open_edge < rise_edge) begin
        fail($sformatf("%s: the clamps did not open after power-good returned at edge %0d", label, rise_edge));
        break;
      end
      delay = int'(last_open_edge - rise_edge);
      $display("[edge %0d] %s: power-good back at beat %0d (edge %0d), clamps open %0d edges later at beat %0d, %0s wanted",
               edge_index, label, rise_beat, rise_edge, delay, (rise_beat + delay) % 4,
               (rise_beat + delay) % 4 == wanted ? "as" : "not the beat");
    end

    // End the stream at a sample boundary
    last_sample = stream_sample + 1;
    while (stream_on) @(posedge clk);
    for (int phase = 0; phase < 4; phase++) begin
      if (phase_written[phase] == written_before[phase]) begin
        fail($sformatf("%s: no power-up with the clamps opening at beat %0d wrote its first counted sample time",
                       label, phase));
      end
    end
    $display("[edge %0d] %s: first counted sample time written after openings at beats 0 to 3 (%0d, %0d, %0d, %0d), %0s",
             edge_index, label, phase_written[0] - written_before[0], phase_written[1] - written_before[1],
             phase_written[2] - written_before[2], phase_written[3] - written_before[3],
             errors == faults_before ? "no fault" : $sformatf("%0d faults", errors - faults_before));
  endtask

  // Reset, play the case and drain
  initial begin
    string path;
    // Keep the fixed delays after an edge inside its half cycle
    if (LOSS_DELAY_NS + RAIL_FALL_NS >= clk_period_ns / 2.0) begin
      fail($sformatf("power-good loss and rail fall (%0.1f ns after an edge) do not fit in half a clk period",
                     LOSS_DELAY_NS + RAIL_FALL_NS));
    end

    if (!$value$plusargs("case=%s", path)) path = "tests/cases/power.case";
    load_case(path);
    last_sample = sample_count;
    void'($value$plusargs("last_sample=%d", last_sample));
    if (last_sample > sample_count) last_sample = sample_count;

    // Both resets from an unknown start
    @(negedge clk);
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    rst_rise_edge = edge_index;
    apb_armed = 1'b1;
    repeat (4) @(posedge clk);
    last_weights = wgt_data;
    held_weights = wgt_data;
    if (!trk_pwr_good) begin
      for (int partition = 0; partition < 4; partition++) rail_down(partition);
      registers_known = known_registers();
      lose_state();
    end
    armed = 1'b1;
    fork
      apb_worker();
    join_none
    repeat (START_CYCLES - 4) @(negedge clk);

    // Play the case up to its last sample
    stream_sample = 0;
    stream_beat = 0;
    stream_on = 1'b1;
    wait (!stream_on);
    repeat (DRAIN_CYCLES) @(posedge clk);
    while (apb_busy || apb_queue.size() > 0) @(posedge clk);

    // Counters through the APB port, as the model expects them
    if (last_sample == sample_count) begin
      foreach (count_names[i]) begin
        logic [31:0] data;
        bit error;
        apb_access(1'b0, counter_address(count_names[i]), '0, data, error);
        if (error || data !== count_values[i]) begin
          fail($sformatf("%s reads %h (pslverr %b), expected %h", count_names[i], data, error, count_values[i]));
        end else begin
          $display("[edge %0d] %s = %0h, as expected", edge_index, count_names[i], data);
        end
      end
    end

    if (scan_unknown_edges > 0) begin
      fail($sformatf("scan_out bits %b unknown at %0d checks, from edge %0d to edge %0d", scan_unknown_bits,
                     scan_unknown_edges, scan_unknown_first, scan_unknown_last));
    end

    // Updates that the samples played should have brought
    $display("played %0d samples: %0d power-ups, %0d edges with VDD_TRK down, %0d weight updates, %0d first after a power-up",
             last_sample, power_ups, off_edges, updates_seen, first_after_up_checked);
    if (last_sample == sample_count && expected_weights.size() != 0) begin
      fail($sformatf("%0d weight updates of the case never came", expected_weights.size()));
    end
    if (last_sample == sample_count && power_ups < 3) fail($sformatf("only %0d power-ups seen", power_ups));
    if (last_sample == sample_count && first_after_up_checked == 0) fail("no update followed a power-up");

    // Losses at the capture of a result
    if (!$value$plusargs("capture_case=%s", path)) path = "tests/cases/history.case";
    capture_loss_phase(path);

    // Weight hold across a power cycle
    hold_cycle_phase(path);

    // Clamp opening at each beat of the stream
    beat_phase_cycles();

    // Power-ups over the whole run
    $display("power-cycle simulation: %0d clamp openings, reset synchronizers released at %0d, %0d without a stream; first counted sample time written after openings at beats 0 to 3: %0d, %0d, %0d, %0d; state lost %0d times",
             clamp_openings, released_openings, idle_openings, phase_written[0], phase_written[1], phase_written[2],
             phase_written[3], state_losses);
    if (watch_sample >= 0) fail($sformatf("the write of sample time %0d was still awaited at the end", watch_sample));
    if (clamp_openings == 0 || state_losses == 0) fail("no clamp opening or no power-down seen");

    if (errors == 0) begin
      $display("power-cycle simulation PASS");
    end else begin
      $display("power-cycle simulation FAIL: %0d faults", errors);
      $error("power-cycle simulation failed");
    end
    $finish;
  end

endmodule
