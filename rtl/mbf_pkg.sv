// ============================================================================
// mbf_pkg.sv
// Shared sizes of the micro-beamformer
// ============================================================================

package mbf_pkg;

  // Fine delay resolution
  localparam int FINE_PHASES = 8;
  localparam int FINE_BITS   = $clog2(FINE_PHASES);

  // Datapath widths
  localparam int SAMPLE_W  = 12;
  localparam int PSUM_W    = 16;
  localparam int ELEM_W    = 14 + FINE_BITS;
  localparam int SUM_W     = 16 + FINE_BITS;
  localparam int BLOCK_W   = 18 + FINE_BITS;
  localparam int CHANNELS  = 4;
  localparam int WORD_W    = CHANNELS * PSUM_W;

  // Zone geometry
  localparam int ZONE_SAMPLES = 1024;
  localparam int ADDR_W       = 10;
  localparam int STEP_SAMPLES = 16;
  localparam int STEPS        = 64;

  // Block geometry
  localparam int TILES          = 4;
  localparam int TILE_ELEMENTS  = 4;
  localparam int ELEMENTS       = TILES * TILE_ELEMENTS;
  localparam int PT_W           = 70;
  localparam int TILE_CHAINS    = 2;
  localparam int TOP_CHAINS     = 12;

endpackage
