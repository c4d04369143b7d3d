// Organdy-TRK top level
module organdy_trk (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic [63:0]  smp_data,
  input  logic         smp_valid,
  input  logic [78:0]  est_data,
  input  logic         est_valid,
  output logic         est_ready,
  output logic [319:0] wgt_data,
  output logic         wgt_update,
  input  logic [191:0] tx_in_data,
  input  logic         tx_in_valid,
  output logic [191:0] tx_out_data,
  output logic         tx_out_valid,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         trk_pwr_req,
  input  logic         trk_pwr_good,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [18:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [18:0]  scan_out
);

  logic clk_rst_n;
  logic pclk_rst_n;

  // Synchronize the resets
  trk_reset_sync u_clk_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst_n_out(clk_rst_n)
  );

  trk_reset_sync u_pclk_reset_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .test_mode(test_mode),
    .rst_n_out(pclk_rst_n)
  );

  // Pass the transmit bus through
  trk_txpass u_txpass (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .tx_in_data  (tx_in_data),
    .tx_in_valid (tx_in_valid),
    .tx_out_data (tx_out_data),
    .tx_out_valid(tx_out_valid)
  );

  // Serve the APB port
  logic        reg_valid;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;

  trk_apb u_apb (
    .pclk       (pclk),
    .presetn    (pclk_rst_n),
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .rst_n_pin  (rst_n),
    .test_mode  (test_mode),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .reg_valid  (reg_valid),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_error  (reg_error)
  );

  // Sequence the partitions' power
  logic        clamp_open;
  logic        part_rst_n;
  logic        parts_up;
  logic        abandon;
  logic        isolation_seen;
  logic [31:0] power_rdata;
  logic        power_error;

  trk_pwrseq u_pwrseq (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .rst_n_pin     (rst_n),
    .test_mode     (test_mode),
    .trk_pwr_good  (trk_pwr_good),
    .trk_pwr_req   (trk_pwr_req),
    .clamp_open    (clamp_open),
    .part_rst_n    (part_rst_n),
    .parts_up      (parts_up),
    .abandon       (abandon),
    .isolation_seen(isolation_seen),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (power_rdata),
    .reg_error     (power_error)
  );

  // Track and normalize
  logic [3:0]         part_smp_valid;
  logic [3:0][1:0]    part_smp_beat;
  logic [3:0][15:0]   part_smp_data;
  logic [3:0][8:0]    part_smp_row;
  logic [3:0]         part_rd_en;
  logic [3:0]         part_rd_first;
  logic [3:0]         part_rd_last;
  logic [3:0][8:0]    part_rd_row;
  logic [3:0][11:0]   part_win_mu;
  logic [3:0]         part_ref_valid;
  logic [3:0][19:0]   part_ref_data;
  logic [3:0]         acc_valid;
  logic [3:0][175:0]  acc_data;
  logic [3:0][47:0]   acc_energy;
  logic [31:0]        core_rdata;
  logic               core_error;

  trk_core u_core (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .test_mode     (test_mode),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .est_data      (est_data),
    .est_valid     (est_valid),
    .est_ready     (est_ready),
    .part_smp_valid(part_smp_valid),
    .part_smp_beat (part_smp_beat),
    .part_smp_data (part_smp_data),
    .part_smp_row  (part_smp_row),
    .part_rd_en    (part_rd_en),
    .part_rd_first (part_rd_first),
    .part_rd_last  (part_rd_last),
    .part_rd_row   (part_rd_row),
    .part_win_mu   (part_win_mu),
    .part_ref_valid(part_ref_valid),
    .part_ref_data (part_ref_data),
    .acc_valid     (acc_valid),
    .acc_data      (acc_data),
    .acc_energy    (acc_energy),
    .wgt_data      (wgt_data),
    .wgt_update    (wgt_update),
    .parts_up      (parts_up),
    .abandon       (abandon),
    .isolation_seen(isolation_seen),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (core_rdata),
    .reg_error     (core_error)
  );

  // Answer from the addressed unit
  logic power_selected;

  assign power_selected = reg_addr[11:4] == 8'h10;
  assign reg_rdata = power_selected ? power_rdata : core_rdata;
  assign reg_error = power_selected ? power_error : core_error;

  // Place the partitions
  logic [3:0]        part_acc_valid;
  logic [3:0][175:0] part_acc_data;
  logic [3:0][47:0]  part_acc_energy;
  logic [3:0][3:0]   part_scan_out;
  logic [3:0][3:0]   clamped_scan_out;

  trk_part u_part0 (
    .clk       (clk),
    .rst_n     (part_rst_n),
    .smp_valid (part_smp_valid[0]),
    .smp_beat  (part_smp_beat[0]),
    .smp_data  (part_smp_data[0]),
    .smp_row   (part_smp_row[0]),
    .rd_en     (part_rd_en[0]),
    .rd_row    (part_rd_row[0]),
    .rd_first  (part_rd_first[0]),
    .rd_last   (part_rd_last[0]),
    .win_mu    (part_win_mu[0]),
    .ref_valid (part_ref_valid[0]),
    .ref_data  (part_ref_data[0]),
    .acc_valid (part_acc_valid[0]),
    .acc_data  (part_acc_data[0]),
    .acc_energy(part_acc_energy[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[6:3]),
    .scan_out  (part_scan_out[0])
  );

  trk_part u_part1 (
    .clk       (clk),
    .rst_n     (part_rst_n),
    .smp_valid (part_smp_valid[1]),
    .smp_beat  (part_smp_beat[1]),
    .smp_data  (part_smp_data[1]),
    .smp_row   (part_smp_row[1]),
    .rd_en     (part_rd_en[1]),
    .rd_row    (part_rd_row[1]),
    .rd_first  (part_rd_first[1]),
    .rd_last   (part_rd_last[1]),
    .win_mu    (part_win_mu[1]),
    .ref_valid (part_ref_valid[1]),
    .ref_data  (part_ref_data[1]),
    .acc_valid (part_acc_valid[1]),
    .acc_data  (part_acc_data[1]),
    .acc_energy(part_acc_energy[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[10:7]),
    .scan_out  (part_scan_out[1])
  );

  trk_part u_part2 (
    .clk       (clk),
    .rst_n     (part_rst_n),
    .smp_valid (part_smp_valid[2]),
    .smp_beat  (part_smp_beat[2]),
    .smp_data  (part_smp_data[2]),
    .smp_row   (part_smp_row[2]),
    .rd_en     (part_rd_en[2]),
    .rd_row    (part_rd_row[2]),
    .rd_first  (part_rd_first[2]),
    .rd_last   (part_rd_last[2]),
    .win_mu    (part_win_mu[2]),
    .ref_valid (part_ref_valid[2]),
    .ref_data  (part_ref_data[2]),
    .acc_valid (part_acc_valid[2]),
    .acc_data  (part_acc_data[2]),
    .acc_energy(part_acc_energy[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[14:11]),
    .scan_out  (part_scan_out[2])
  );

  trk_part u_part3 (
    .clk       (clk),
    .rst_n     (part_rst_n),
    .smp_valid (part_smp_valid[3]),
    .smp_beat  (part_smp_beat[3]),
    .smp_data  (part_smp_data[3]),
    .smp_row   (part_smp_row[3]),
    .rd_en     (part_rd_en[3]),
    .rd_row    (part_rd_row[3]),
    .rd_first  (part_rd_first[3]),
    .rd_last   (part_rd_last[3]),
    .win_mu    (part_win_mu[3]),
    .ref_valid (part_ref_valid[3]),
    .ref_data  (part_ref_data[3]),
    .acc_valid (part_acc_valid[3]),
    .acc_data  (part_acc_data[3]),
    .acc_energy(part_acc_energy[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[18:15]),
    .scan_out  (part_scan_out[3])
  );

  // Clamp every partition output
  for (genvar part = 0; part < 4; part++) begin : g_clamp
    trk_clamp #(
      .WIDTH(229)
    ) u_clamp (
      .open    (clamp_open),
      .data_in ({part_scan_out[part], part_acc_energy[part], part_acc_data[part], part_acc_valid[part]}),
      .data_out({clamped_scan_out[part], acc_energy[part], acc_data[part], acc_valid[part]})
    );
  end

  // Tie the top's own chains low until stitching
  assign scan_out = {clamped_scan_out, 3'b000};

endmodule
