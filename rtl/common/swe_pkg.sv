// -----------------------------------------------------------------------------
// swe_pkg.sv : shared sizes and formats
// -----------------------------------------------------------------------------

package swe_pkg;

  // Lag correlator size, fixed here for the hardened slice
  localparam int LAG_MACS   = 8;
  localparam int LAGS       = 16;
  localparam int LAG_MIN    = -8;
  localparam int PASSES     = (LAGS + LAG_MACS - 1) / LAG_MACS;

  // Ensemble geometry
  localparam int SLICES     = 8;
  localparam int FRAMES     = 64;
  localparam int DEPTHS     = 96;
  localparam int LINES      = 5;
  localparam int BINS       = 24;
  localparam int PIXELS     = LINES * BINS;
  localparam int PAIRS      = LINES - 1;
  localparam int SLOTS      = LINES * DEPTHS;
  localparam int WINDOWS    = 25;

  // Sample and result widths
  localparam int IQ_W       = 16;
  localparam int SAMPLE_W   = 2 * IQ_W;
  localparam int PROD_W     = 33;
  localparam int KSUM_W     = 36;
  localparam int PHASE_W    = 16;
  localparam int MAG_W      = 17;
  localparam int EXP_W      = 5;
  localparam int SERIES_W   = 12;
  localparam int CORR_W     = 30;
  localparam int ENERGY_W   = 29;
  localparam int DELAY_W    = 16;
  localparam int QUAL_W     = 8;
  localparam int DLY_W      = DELAY_W + QUAL_W;
  localparam int RES_W      = 40;

  // Memories
  localparam int PREV_WORDS = SLOTS / 2;
  localparam int ENS_MACROS = 4;
  localparam int ENS_W      = 128;
  localparam int ADDR_W     = 8;

  // Register ring
  localparam int RING_W     = 16;
  localparam int NODE_W     = 4;
  localparam int REG_ADDR_W = 9;

  // Scan chains of one slice: four core chains, then the ring chain
  localparam int SLICE_CHAINS = 5;
  localparam int TOP_CHAINS   = 10;

endpackage
