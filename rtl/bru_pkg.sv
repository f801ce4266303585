// -----------------------------------------------------------------------------
// bru_pkg.sv  Shared constants of the recovery unit
// -----------------------------------------------------------------------------

package bru_pkg;

  // Sizing
  localparam int LANES_DEFAULT = 2;
  localparam int SLOT_CYCLES   = 28;

  // Unit latencies in cycles
  localparam int LONG_LAT      = 36;
  localparam int STATS_LAT     = 6;
  localparam int SUMS_LAT      = 8;
  localparam int BLEND_LAT     = 8;

endpackage
