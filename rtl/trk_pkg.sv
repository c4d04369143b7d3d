// Organdy-TRK shared constants
package trk_pkg;

  // Interpolator taps, 2 to 6
  localparam int TAPS = 3;

  // Taps left of the symbol instant's sample
  localparam int TAPS_LEFT = (TAPS - 1) / 2;

  // Buffer geometry
  localparam int ROW_BITS = 9;
  localparam int SAMPLE_BITS = 8;
  localparam int ELEMENTS = 4;
  localparam int PARTITIONS = 4;

  // Window sizes in symbols
  localparam int HEADER_SYMBOLS = 90;
  localparam int PILOT_SYMBOLS = 36;

  // Datapath widths
  localparam int MU_BITS = 12;
  localparam int REF_BITS = 10;
  localparam int INTERP_BITS = 10;
  localparam int BLOCK_BITS = 16;
  localparam int SUM_BITS = 22;
  localparam int ENERGY_BITS = 48;
  localparam int WEIGHT_BITS = 10;

endpackage
