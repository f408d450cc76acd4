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

  // Youngest crossing at or before count, across the orbit boundary, whose
  // number modulo 128 equals tag
  function automatic logic [11:0] extend_tag(input logic [11:0] count, input logic [6:0] tag);
    logic [6:0] age;
    age = count[6:0] - tag;
    if (12'(age) <= count) begin
      return count - 12'(age);
    end else if (tag <= 7'd107) begin
      return 12'd3456 + 12'(tag);
    end else begin
      return 12'd3328 + 12'(tag);
    end
  endfunction

  // Tangent term of an angle row and a layer, in sixteenths of a tube pitch
  function automatic int tangent_term(input int angle_bins, input int row, input int layer);
    int slope_factor;
    int lever;
    slope_factor = 2 * row - (angle_bins - 1);
    lever = 2 * layer - (LAYERS - 1);
    return (slope_factor * lever) >>> 4;
  endfunction

endpackage
