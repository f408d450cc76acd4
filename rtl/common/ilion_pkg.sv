// ============================================================================
// ilion_pkg.sv : shared sizes and constants
// ============================================================================

package ilion_pkg;

  // Angle rows of the Legendre vote
  localparam int ANGLE_BINS_DEFAULT = 6;

  // Crossing count
  localparam int ORBIT_LENGTH = 3564;
  localparam int CYCLES_PER_CROSSING = 24;

  // Hit banks
  localparam int BANKS = 6;
  localparam int LAYERS = 24;
  localparam int SHARED_AWARD_LIMIT = 12;

endpackage
