// Activity bench of the netlists in one power mode
`timescale 1ns / 1ps

module power_mode_tb;

  localparam real FUNC_PCLK_NS = 20.0;
  localparam real PCLK_PHASE_NS = 3.37;
  localparam real TESTER_PERIOD_NS = 40.0;
  localparam int RESET_CYCLES = 10;
  localparam int DRAIN_CYCLES = 600;
  localparam int APB_HANG_CYCLES = 200;
  localparam int POLL_EDGES = 10000;
  localparam int ERROR_LIMIT = 30;

  localparam logic [11:0] PWR_CMD = 12'h100;
  localparam logic [11:0] PWR_STATUS = 12'h104;
  localparam logic [11:0] HDR_DROP_OFF = 12'h208;
  localparam logic [31:0] STATUS_OFF = 32'h02;
  localparam logic [31:0] STATUS_UP = 32'h38;

  // Mode and window
  string mode = "func";
  string case_path = "tests/cases/workload.case";
  real window_from_ns = 20000.0;
  real window_ns = 0.0;
  real func_clk_ns = 8.680;
  real clk_period_ns;
  real pclk_period_ns;
  real pclk_phase_ns;
  bit traffic;

  // Ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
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

  // Fall into reset at time 0, ahead of the first clock edge
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
  end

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

  // Case contents
  typedef struct {
    int          sample;
    string       kind;
    logic [78:0] est;
    logic [11:0] address;
    logic [31:0] data;
  } case_event_t;

  logic [255:0] case_samples [int];
  case_event_t case_events [$];
  logic [319:0] expected_weights [$];
  string count_names [$];
  logic [31:0] count_values [$];
  int sample_count = 0;
  int switch_on_cycles = 40;
  int switch_off_cycles = 20;

  // Run state
  int errors = 0;
  longint edge_index = 0;
  int stream_sample = 0;
  int stream_beat = 0;
  bit stream_on = 1'b0;
  int next_event = 0;
  bit armed = 1'b0;
  longint rst_rise_edge = 0;
  logic [192:0] tx_in_seen [2];
  logic [319:0] last_weights;
  int updates_seen = 0;
  bit switch_good = 1'b0;
  int switch_count = 0;
  logic [78:0] est_pending [$];
  bit est_taken = 1'b0;
  int estimates_taken = 0;

  // Window figures
  bit in_window = 1'b0;
  bit window_closed = 1'b0;
  realtime window_open_time;
  longint window_open_edge;
  int window_estimates = 0;
  longint tx_toggles = 0;
  longint tx_quiet_edges = 0;
  longint toggle_cycles = 0;
  longint rail_edges = 0;
  logic [191:0] tx_out_before;
  logic [18:0] scan_out_before;
  int scan_toggles [19];

  // Status as last read
  logic [31:0] status_seen = 'x;
  longint status_seen_edge = -1;
  logic [31:0] drop_off_seen = 'x;

  function automatic void fail(string text);
    errors++;
    $display("FAULT edge %0d sample %0d: %s", edge_index, stream_sample, text);
    if (errors >= ERROR_LIMIT) begin
      $display("power mode simulation %s FAIL: %0d faults, stopped at the limit", mode, errors);
      $finish;
    end
  endfunction

  // Pseudo-random words, as the sustained workload draws them
  function automatic logic [63:0] mix64(logic [63:0] seed);
    logic [63:0] value;
    value = seed + 64'h9E3779B97F4A7C15;
    value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
    value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
    return value ^ (value >> 31);
  endfunction

  function automatic logic [63:0] beat_data(int sample, int beat);
    if (case_samples.exists(sample)) return case_samples[sample][64 * beat +: 64];
    return mix64({32'(sample), 30'd0, 2'(beat)});
  endfunction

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

  // Read the traffic case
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
        end
        "taps", "figure_window", "block": ;
        default: fail($sformatf("record %s of %s is not supported here", words[0], path));
      endcase
    end
    $fclose(file);
    if (sample_count == 0) fail($sformatf("%s holds no samples", path));
    $display("case %s: %0d samples, %0d listed, %0d events, %0d weight updates, switch %0d/%0d cycles", path,
             sample_count, case_samples.size(), case_events.size(), expected_weights.size(), switch_on_cycles,
             switch_off_cycles);
  endtask

  // Clocks
  // Each clk edge is placed from time 0, because half of 7.8125 ns is no whole number of ticks and the
  // rounding would otherwise add up.
  initial begin
    longint half_periods = 0;
    wait (clk_period_ns > 0.0);
    forever begin
      half_periods++;
      #(half_periods * clk_period_ns / 2.0 - $realtime);
      clk = ~clk;
    end
  end

  initial begin
    wait (pclk_period_ns > 0.0);
    #(pclk_phase_ns);
    forever #(pclk_period_ns / 2.0) pclk = ~pclk;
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
    return switch_good;
  endfunction

  // APB requests, served in order
  case_event_t apb_queue [$];
  bit apb_busy = 1'b0;

  function automatic void fire_events(int sample);
    while (next_event < case_events.size() && case_events[next_event].sample <= sample) begin
      case_event_t record = case_events[next_event];
      next_event++;
      if (record.kind == "est") est_pending.push_back(record.est);
      else apb_queue.push_back(record);
    end
  endfunction

  function automatic void poll(logic [11:0] address);
    case_event_t record;
    record.kind = "poll";
    record.sample = stream_sample;
    record.address = address;
    record.data = '0;
    apb_queue.push_back(record);
  endfunction

  // Falling clk edge: count the output toggles of the last cycle, then drive the functional inputs
  always @(negedge clk) begin
    if (in_window && !window_closed) begin
      int changed;
      changed = $countones(tx_out_data ^ tx_out_before);
      toggle_cycles++;
      tx_toggles += changed;
      if (changed == 0) tx_quiet_edges++;
      if (mode == "shift") begin
        if ($isunknown(scan_out)) fail($sformatf("unknown scan_out %b in the shift window", scan_out));
        for (int chain = 0; chain < 19; chain++) scan_toggles[chain] += (scan_out[chain] !== scan_out_before[chain]);
      end
    end
    tx_out_before = tx_out_data;
    scan_out_before = scan_out;
    if (mode != "shift") begin
      if (stream_on) begin
        if (stream_beat == 0) begin
          if (stream_sample % 10000 == 0) $display("[edge %0d] sample %0d", edge_index, stream_sample);
          fire_events(stream_sample);
        end
        smp_valid = 1'b1;
        smp_data = beat_data(stream_sample, stream_beat);
        stream_beat++;
        if (stream_beat == 4) begin
          stream_beat = 0;
          stream_sample++;
          if (stream_sample >= sample_count) stream_on = 1'b0;
        end
      end else begin
        smp_valid = 1'b0;
        smp_data = '0;
      end

      trk_pwr_good = next_power_good();

      if (est_taken) begin
        est_taken = 1'b0;
        est_valid = 1'b0;
      end
      if (!est_valid && est_pending.size() > 0) begin
        est_data = est_pending.pop_front();
        est_valid = 1'b1;
      end

      // Transmit bus from the west neighbour, 192 new bits every cycle
      if (traffic) begin
        tx_in_data = {mix64(64'(edge_index) ^ 64'h1111), mix64(64'(edge_index) ^ 64'h2222),
                      mix64(64'(edge_index) ^ 64'h3333)};
        tx_in_valid = mix64(64'(edge_index) ^ 64'h4444) > 64'h4000000000000000;
      end
    end
  end

  // Rising clk edge: outputs against the rules of the mode
  always @(posedge clk) begin
    edge_index++;
    if (armed && mode != "shift") begin
      if ($isunknown({est_ready, wgt_update, tx_out_valid, trk_pwr_req, wgt_data, tx_out_data})) begin
        fail("unknown block output");
      end
      if (edge_index - rst_rise_edge > 6 && {tx_out_valid, tx_out_data} !== tx_in_seen[1]) begin
        fail($sformatf("tx_out %b/%h is not tx_in of two edges before %b/%h", tx_out_valid, tx_out_data,
                       tx_in_seen[1][192], tx_in_seen[1][191:0]));
      end
      if (wgt_update === 1'b1) begin
        updates_seen++;
        if (mode != "func") begin
          fail($sformatf("wgt_update in mode %s", mode));
        end else if (expected_weights.size() == 0) begin
          fail($sformatf("wgt_update %0d with no update expected", updates_seen));
        end else begin
          logic [319:0] expected = expected_weights.pop_front();
          if (wgt_data !== expected) fail($sformatf("weights of update %0d differ from the case's", updates_seen));
          else $display("[edge %0d] wgt_update %0d matches the case", edge_index, updates_seen);
        end
      end else if (wgt_data !== last_weights) begin
        fail("wgt_data changed without wgt_update");
      end
    end
    if (in_window) begin
      rail_edges++;
      if ((mode == "trk_off" || mode == "trk_off_idle") && (trk_pwr_req !== 1'b0 || trk_pwr_good !== 1'b0)) begin
        fail($sformatf("rail request %b, power-good %b in the OFF window", trk_pwr_req, trk_pwr_good));
      end
      if ((mode == "func" || mode == "shift") && trk_pwr_req !== 1'b1) begin
        fail($sformatf("trk_pwr_req %b in the %s window, with the partitions meant powered", trk_pwr_req, mode));
      end
      if (est_valid && est_ready === 1'b1) window_estimates++;
    end
    tx_in_seen[1] = tx_in_seen[0];
    tx_in_seen[0] = {tx_in_valid, tx_in_data};
    last_weights = wgt_data;
    if (armed && est_valid && est_ready === 1'b1) begin
      est_taken = 1'b1;
      estimates_taken++;
    end
  end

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

  function automatic string state_name(logic [2:0] state);
    case (state)
      3'd0: return "UP";
      3'd1: return "DOWN_WAIT";
      3'd2: return "OFF";
      3'd3: return "UP_WAIT";
      3'd4: return "UP_RESET";
      3'd5: return "UP_OPEN";
      default: return "unknown";
    endcase
  endfunction

  // Log a status read and hold it to the mode's rule inside the window
  function automatic void status_read(logic [11:0] address, logic [31:0] data, bit error);
    string where = in_window ? "in the window" : "before the window";
    if (error) fail($sformatf("read of %03h answered with pslverr", address));
    if (address == PWR_STATUS) begin
      status_seen = data;
      status_seen_edge = edge_index;
      $display("[edge %0d] PWR_STATUS = %08h (%s, request %b, power-good %b, clamps %s) %s", edge_index, data,
               state_name(data[2:0]), data[3], data[4], data[5] ? "open" : "closed", where);
      if (in_window && (mode == "trk_off" || mode == "trk_off_idle") && data !== STATUS_OFF) begin
        fail($sformatf("PWR_STATUS %08h in the window, expected %08h (OFF)", data, STATUS_OFF));
      end
      if (in_window && mode == "func" && data !== STATUS_UP) begin
        fail($sformatf("PWR_STATUS %08h in the window, expected %08h (UP)", data, STATUS_UP));
      end
    end else if (address == HDR_DROP_OFF) begin
      if (in_window && !$isunknown(drop_off_seen) && data < drop_off_seen) fail("HDR_DROP_OFF went down");
      drop_off_seen = data;
      $display("[edge %0d] HDR_DROP_OFF = %0d after %0d estimates taken %s", edge_index, data, estimates_taken, where);
    end
  endfunction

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
        $display("[edge %0d] APB write %03h = %08h at sample %0d", edge_index, record.address, record.data,
                 record.sample);
        if (error) fail($sformatf("write of %03h answered with pslverr", record.address));
      end else if (record.kind == "apb_read") begin
        apb_access(1'b0, record.address, '0, data, error);
        $display("[edge %0d] APB read %03h = %08h at sample %0d", edge_index, record.address, data, record.sample);
        if (mode == "func" && (error || data !== record.data)) begin
          fail($sformatf("read of %03h returned %08h (pslverr %b), expected %08h", record.address, data, error,
                         record.data));
        end
      end else begin
        apb_access(1'b0, record.address, '0, data, error);
        status_read(record.address, data, error);
      end
    end
  endtask

  task automatic wait_apb_idle();
    while (apb_busy || apb_queue.size() > 0) @(posedge pclk);
  endtask

  // Poll PWR_STATUS until it reads a value
  task automatic wait_status(logic [31:0] wanted, int limit);
    for (int tries = 0; tries < limit; tries++) begin
      poll(PWR_STATUS);
      wait_apb_idle();
      if (status_seen === wanted) return;
      repeat (50) @(posedge clk);
    end
    fail($sformatf("PWR_STATUS did not reach %08h (%s), last %08h", wanted, state_name(wanted[2:0]), status_seen));
  endtask

  // Open the activity window at its set time
  initial begin
    void'($value$plusargs("window_from_ns=%f", window_from_ns));
    #(window_from_ns);
    window_open_time = $realtime;
    window_open_edge = edge_index;
    for (int chain = 0; chain < 19; chain++) scan_toggles[chain] = 0;
    $display("[edge %0d] activity window opens at %0.1f ns", edge_index, $realtime);
    if (mode == "trk_off" || mode == "trk_off_idle") begin
      if (status_seen !== STATUS_OFF) begin
        fail($sformatf("no OFF window: PWR_STATUS last read %08h at edge %0d", status_seen, status_seen_edge));
      end
      if (trk_pwr_req !== 1'b0 || trk_pwr_good !== 1'b0) begin
        fail($sformatf("no OFF window: trk_pwr_req %b, trk_pwr_good %b", trk_pwr_req, trk_pwr_good));
      end
    end
    if (mode == "func" && status_seen !== STATUS_UP) fail($sformatf("PWR_STATUS %08h at the window, not UP", status_seen));
    if (mode == "shift" && (scan_en !== 1'b1 || test_mode !== 1'b1)) fail("shift window opens outside scan shift");
    in_window = 1'b1;
  end

  // Status polls through the window
  always @(posedge clk) begin
    if (in_window && !window_closed && mode != "shift" && (edge_index - window_open_edge) % POLL_EDGES == 0) begin
      poll(PWR_STATUS);
      if (mode != "func") poll(HDR_DROP_OFF);
    end
  end

  // Close the window and report its figures
  task automatic close_window();
    real length_ns;
    longint edges;
    window_closed = 1'b1;
    length_ns = $realtime - window_open_time;
    edges = edge_index - window_open_edge;
    $display("[edge %0d] activity window closes at %0.1f ns: %0.1f ns, %0d clk edges", edge_index, $realtime,
             length_ns, edges);
    if (!in_window || edges <= 0) begin
      fail("the activity window never opened");
      return;
    end
    if (mode == "trk_off" || mode == "trk_off_idle") begin
      $display("[edge %0d] trk_pwr_req and trk_pwr_good checked low at %0d edges of the window", edge_index, rail_edges);
    end else begin
      $display("[edge %0d] trk_pwr_req checked high at %0d edges of the window", edge_index, rail_edges);
    end
    if (mode != "shift") begin
      $display("[edge %0d] tx_out_data: %0d bit toggles over %0d cycles, %0.1f a cycle, %0d cycles without a toggle",
               edge_index, tx_toggles, toggle_cycles, real'(tx_toggles) / real'(toggle_cycles), tx_quiet_edges);
      if (traffic && (tx_quiet_edges > 0 || real'(tx_toggles) / real'(toggle_cycles) < 48.0)) begin
        fail("tx_out_data did not toggle in every cycle of the window");
      end
      if (!traffic && tx_toggles != 0) fail("tx_out_data toggled with no traffic");
      $display("[edge %0d] %0d estimates taken in the window, %0d in all", edge_index, window_estimates,
               estimates_taken);
    end else begin
      string text = "";
      for (int chain = 0; chain < 19; chain++) begin
        text = {text, $sformatf(" %0d", scan_toggles[chain])};
        if (scan_toggles[chain] == 0) fail($sformatf("scan_out[%0d] never toggled in the window", chain));
      end
      $display("[edge %0d] scan_out toggles by chain:%s", edge_index, text);
    end
  endtask

  // Reset both domains out of the unknown start, with the load switch following the request
  task automatic reset_block();
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    rst_rise_edge = edge_index;
    repeat (4) @(posedge clk);
    last_weights = wgt_data;
    armed = 1'b1;
  endtask

  // Counters of the case through the APB port
  task automatic counters_check();
    foreach (count_names[i]) begin
      logic [31:0] address;
      logic [31:0] data;
      bit error;
      case (count_names[i])
        "HDR_ACCEPT": address = 12'h200;
        "HDR_DROP_STREAM": address = 12'h204;
        "HDR_DROP_OFF": address = 12'h208;
        "WIN_DROP": address = 12'h20C;
        "WIN_DONE": address = 12'h210;
        "SLIP": address = 12'h214;
        "ZERO_ENERGY": address = 12'h218;
        "WGT_UPDATE": address = 12'h21C;
        "RESULT_CANCEL": address = 12'h220;
        default: begin
          fail($sformatf("unknown counter %s", count_names[i]));
          continue;
        end
      endcase
      apb_access(1'b0, 12'(address), '0, data, error);
      if (error || data !== count_values[i]) begin
        fail($sformatf("%s reads %h (pslverr %b), expected %h", count_names[i], data, error, count_values[i]));
      end else begin
        $display("[edge %0d] %s = %0d, as the case expects", edge_index, count_names[i], data);
      end
    end
  endtask

  // Functional modes: the workload's traffic, with or without the partitions
  task automatic run_functional();
    load_case(case_path);
    traffic = mode != "trk_off_idle";
    fork
      apb_worker();
    join_none
    reset_block();
    if (traffic) stream_on = 1'b1;

    wait_status(STATUS_UP, 200);
    if (mode == "trk_off" || mode == "trk_off_idle") begin
      case_event_t command;
      command.kind = "apb_write";
      command.sample = stream_sample;
      command.address = PWR_CMD;
      command.data = 32'h1;
      apb_queue.push_back(command);
      wait_apb_idle();
      wait_status(STATUS_OFF, 200);
      poll(HDR_DROP_OFF);
      wait_apb_idle();
    end

    // To the end of the case, or the window's length with no traffic
    if (traffic) begin
      wait (!stream_on);
      repeat (DRAIN_CYCLES) @(posedge clk);
    end else begin
      wait (in_window);
      #(window_ns);
    end
    wait_apb_idle();
    poll(PWR_STATUS);
    poll(HDR_DROP_OFF);
    wait_apb_idle();

    if (mode == "func") begin
      counters_check();
      if (expected_weights.size() != 0) fail($sformatf("%0d weight updates of the case never came", expected_weights.size()));
      if (status_seen !== STATUS_UP) fail("the partitions were not up at the end of the window");
    end else begin
      if (status_seen !== STATUS_OFF) fail("PWR_STATUS not OFF at the end of the window");
      if (traffic && (window_estimates == 0 || drop_off_seen !== 32'(estimates_taken))) begin
        fail($sformatf("HDR_DROP_OFF %0d, expected every one of the %0d estimates taken", drop_off_seen,
                       estimates_taken));
      end
      if (!traffic && drop_off_seen !== 32'h0) fail($sformatf("HDR_DROP_OFF %0d with no traffic", drop_off_seen));
    end
    close_window();
  endtask

  // Scan shift at the tester's clock, random data on every chain
  task automatic run_shift();
    test_mode = 1'b1;
    scan_en = 1'b0;
    trk_pwr_good = 1'b1;
    reset_block();
    @(negedge clk);
    scan_en = 1'b1;
    fork
      forever begin
        @(negedge clk);
        scan_in = 19'($urandom());
      end
    join_none
    wait (in_window);
    #(window_ns);
    close_window();
  endtask

  initial begin
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("case=%s", case_path));
    void'($value$plusargs("window_ns=%f", window_ns));
    void'($value$plusargs("period_ns=%f", func_clk_ns));
    if (!(func_clk_ns > 0.0)) begin
      $display("power mode simulation %s FAIL: clk period %0.4f ns", mode, func_clk_ns);
      $finish;
    end
    if (mode == "shift") begin
      clk_period_ns = TESTER_PERIOD_NS;
      pclk_period_ns = TESTER_PERIOD_NS;
      pclk_phase_ns = 0.0;
    end else begin
      clk_period_ns = func_clk_ns;
      pclk_period_ns = FUNC_PCLK_NS;
      pclk_phase_ns = PCLK_PHASE_NS;
    end
    $display("power mode %s: clk %0.4f ns, pclk %0.2f ns, window from %0.1f ns", mode, clk_period_ns, pclk_period_ns,
             window_from_ns);
    case (mode)
      "func", "trk_off": run_functional();
      "trk_off_idle": begin
        if (window_ns <= 0.0) fail("idle needs +window_ns");
        else run_functional();
      end
      "shift": begin
        if (window_ns <= 0.0) fail("shift needs +window_ns");
        else run_shift();
      end
      default: fail($sformatf("unknown mode %s", mode));
    endcase

    if (errors == 0) begin
      $display("power mode simulation %s PASS", mode);
    end else begin
      $display("power mode simulation %s FAIL: %0d faults", mode, errors);
      $error("power mode simulation failed");
    end
    $finish;
  end

endmodule
