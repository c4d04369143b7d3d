// Tracker datapath of the clk domain
module trk_core
  import trk_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,
  input  logic [63:0]                    smp_data,
  input  logic                           smp_valid,
  input  logic [78:0]                    est_data,
  input  logic                           est_valid,
  output logic                           est_ready,
  output logic [3:0]                     part_smp_valid,
  output logic [3:0][1:0]                part_smp_beat,
  output logic [3:0][15:0]               part_smp_data,
  output logic [3:0][ROW_BITS-1:0]       part_smp_row,
  output logic [3:0]                     part_rd_en,
  output logic [3:0]                     part_rd_first,
  output logic [3:0]                     part_rd_last,
  output logic [3:0][ROW_BITS-1:0]       part_rd_row,
  output logic [3:0][MU_BITS-1:0]        part_win_mu,
  output logic [3:0]                     part_ref_valid,
  output logic [3:0][19:0]               part_ref_data,
  input  logic [3:0]                     acc_valid,
  input  logic [3:0][175:0]              acc_data,
  input  logic [3:0][ENERGY_BITS-1:0]    acc_energy,
  output logic [319:0]                   wgt_data,
  output logic                           wgt_update,
  input  logic                           parts_up,
  input  logic                           abandon,
  input  logic                           isolation_seen,
  input  logic                           reg_valid,
  input  logic                           reg_write,
  input  logic [11:0]                    reg_addr,
  input  logic [31:0]                    reg_wdata,
  output logic [31:0]                    reg_rdata,
  output logic                           reg_error
);

  logic                restart;
  logic                write_slot;
  logic                stream_started;
  logic [3:0]          gather_valid;
  logic [3:0][175:0]   gather_data;
  logic [3:0][47:0]    gather_energy;
  logic [23:0]         sample_count;
  logic [8:0]          age_limit_next;
  logic                beat_valid;
  logic [1:0]          beat;
  logic [ROW_BITS-1:0] beat_row;
  logic [63:0]         beat_data;
  logic [78:0]         estimate;
  logic                open_frame;
  logic [4:0]          pilot_blocks;
  logic [14:0]         symbol_pairs;
  logic                length_known;
  logic                timed_take;
  logic                accept_event;
  logic                drop_stream_event;
  logic                drop_off_event;
  logic                window_busy;
  logic                frame_open;
  logic                generator_load;
  logic [14:0]         generator_target;
  logic                generator_ready;
  logic [15:0]         generator_phase;
  logic [19:0]         frame_frequency;
  logic [6:0]          frame_code;
  logic                read_now;
  logic [ROW_BITS-1:0] read_row;
  logic                read_first;
  logic                read_last;
  logic [MU_BITS-1:0]  read_mu;
  logic                reference;
  logic [19:0]         reference_data;
  logic                window_drop_event;
  logic                window_done_event;
  logic                slip_event;
  logic                code_write;
  logic [17:0]         pl_code;
  logic                code_loading;
  logic                code_done;
  logic [17:0]         code_x;
  logic                weight_load;
  logic [15:0][19:0]   initial_weights;
  logic                weight_hold;
  logic                zero_energy_event;
  logic                weight_update_event;
  logic                result_cancel_event;

  // Sample stream
  trk_core_sample u_sample (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .parts_up      (parts_up),
    .restart       (restart),
    .write_slot    (write_slot),
    .stream_started(stream_started),
    .sample_count  (sample_count),
    .age_limit_next(age_limit_next),
    .beat_valid    (beat_valid),
    .beat          (beat),
    .beat_row      (beat_row),
    .beat_data     (beat_data)
  );

  // Estimate entry
  trk_core_estimate u_estimate (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .est_data         (est_data),
    .est_valid        (est_valid),
    .est_ready        (est_ready),
    .window_busy      (window_busy),
    .abandon          (abandon),
    .restart          (restart),
    .stream_started   (stream_started),
    .parts_up         (parts_up),
    .estimate         (estimate),
    .open_frame       (open_frame),
    .timed_take       (timed_take),
    .accept_event     (accept_event),
    .drop_stream_event(drop_stream_event),
    .drop_off_event   (drop_off_event)
  );

  trk_core_frame_format u_format (
    .pls_code    (estimate[78:72]),
    .pilot_blocks(pilot_blocks),
    .symbol_pairs(symbol_pairs),
    .length_known(length_known)
  );

  // Timing slips
  trk_core_slip u_slip (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .check        (timed_take),
    .restart      (restart),
    .position     (estimate[23:0]),
    .mu           (estimate[71:60]),
    .symbol_pairs (symbol_pairs),
    .length_known (length_known),
    .slip_event   (slip_event)
  );

  // Window scheduler
  trk_core_scheduler u_scheduler (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .estimate         (estimate),
    .open_frame       (open_frame),
    .pilot_blocks     (pilot_blocks),
    .abandon          (abandon),
    .restart          (restart),
    .write_slot       (write_slot),
    .sample_count     (sample_count),
    .age_limit_next   (age_limit_next),
    .code_loading     (code_loading),
    .code_done        (code_done),
    .generator_ready  (generator_ready),
    .window_busy      (window_busy),
    .frame_open       (frame_open),
    .generator_load   (generator_load),
    .generator_target (generator_target),
    .generator_phase  (generator_phase),
    .frame_frequency  (frame_frequency),
    .frame_code       (frame_code),
    .read_now            (read_now),
    .read_row         (read_row),
    .read_first       (read_first),
    .read_last        (read_last),
    .read_mu          (read_mu),
    .reference        (reference),
    .window_drop_event(window_drop_event),
    .window_done_event(window_done_event)
  );

  // Reference generator
  trk_core_code_loader u_code_loader (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .write    (code_write),
    .code     (pl_code),
    .loading  (code_loading),
    .done     (code_done),
    .code_x   (code_x)
  );

  trk_core_refgen u_refgen (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .load        (generator_load),
    .phase       (generator_phase),
    .frequency   (frame_frequency),
    .pls_code    (frame_code),
    .code_x      (code_x),
    .target      (generator_target),
    .target_valid(frame_open),
    .consume     (reference),
    .ready       (generator_ready),
    .reference   (reference_data)
  );

  // Partition input registers
  for (genvar part = 0; part < PARTITIONS; part++) begin : g_part
    trk_core_repeater u_repeater (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_mode     (test_mode),
      .beat_valid    (beat_valid),
      .beat          (beat),
      .beat_data     (beat_data[16*part +: 16]),
      .beat_row      (beat_row),
      .read_now         (read_now),
      .read_row      (read_row),
      .read_first    (read_first),
      .read_last     (read_last),
      .read_mu       (read_mu),
      .reference     (reference),
      .reference_data(reference_data),
      .smp_valid     (part_smp_valid[part]),
      .smp_beat      (part_smp_beat[part]),
      .smp_data      (part_smp_data[part]),
      .smp_row       (part_smp_row[part]),
      .rd_en         (part_rd_en[part]),
      .rd_first      (part_rd_first[part]),
      .rd_last       (part_rd_last[part]),
      .rd_row        (part_rd_row[part]),
      .win_mu        (part_win_mu[part]),
      .ref_valid     (part_ref_valid[part]),
      .ref_data      (part_ref_data[part])
    );
  end

  // Partition results
  trk_core_gather u_gather (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .acc_valid (acc_valid),
    .acc_data  (acc_data),
    .acc_energy(acc_energy),
    .valid_q   (gather_valid),
    .data_q    (gather_data),
    .energy_q  (gather_energy)
  );

  // Normalizer and weights
  trk_normalizer u_normalizer (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .acc_valid          (gather_valid),
    .acc_data           (gather_data),
    .acc_energy         (gather_energy),
    .isolation_seen     (isolation_seen),
    .load_request       (weight_load),
    .load_weights       (initial_weights),
    .hold               (weight_hold),
    .wgt_data           (wgt_data),
    .wgt_update         (wgt_update),
    .zero_energy_event  (zero_energy_event),
    .weight_update_event(weight_update_event),
    .result_cancel_event(result_cancel_event)
  );

  // Registers
  trk_core_regs u_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error),
    .status         ({window_busy, frame_open, stream_started, code_loading}),
    .events         ({result_cancel_event, weight_update_event, zero_energy_event, slip_event,
                      window_done_event, window_drop_event, drop_off_event, drop_stream_event, accept_event}),
    .weights        (wgt_data),
    .code_write     (code_write),
    .pl_code        (pl_code),
    .weight_load    (weight_load),
    .initial_weights(initial_weights),
    .weight_hold    (weight_hold)
  );

  // Partition rules
  for (genvar part = 0; part < PARTITIONS; part++) begin : g_rules
    a_read_outside_write_slot : assert property (@(posedge clk) disable iff (!rst_n)
      !(part_rd_en[part] && part_smp_valid[part] && part_smp_beat[part] == 2'd3));
    a_rows_consecutive : assert property (@(posedge clk) disable iff (!rst_n)
      part_rd_en[part] && !part_rd_first[part] |-> part_rd_row[part] == $past(part_rd_row[part]) + 9'd1);
    a_window_starts_first : assert property (@(posedge clk) disable iff (!rst_n)
      part_rd_en[part] && $past(part_rd_last[part]) |-> part_rd_first[part]);
    a_reference_with_read : assert property (@(posedge clk) disable iff (!rst_n)
      part_ref_valid[part] |-> part_rd_en[part]);
  end

endmodule
