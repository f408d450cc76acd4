// ============================================================================
// ilion_rm_model_pkg.sv : top-level word, ring and register model
// ============================================================================

package ilion_rm_model_pkg;

  import ilion_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0] REG_ID                  = 8'h00;
  localparam logic [7:0] REG_STATUS              = 8'h01;
  localparam logic [7:0] REG_CFG_WINDOW          = 8'h10;
  localparam logic [7:0] REG_CFG_RADIUS_MAX      = 8'h11;
  localparam logic [7:0] REG_CFG_MIN_VOTES       = 8'h12;
  localparam logic [7:0] REG_BX_COUNT            = 8'h20;
  localparam logic [7:0] REG_CNT_STREAM_DROP     = 8'h21;
  localparam logic [7:0] REG_CNT_SWEEP_DROP      = 8'h22;
  localparam logic [7:0] REG_CNT_BANK_DROP       = 8'h23;
  localparam logic [7:0] REG_CNT_CAND_DROP       = 8'h24;
  localparam logic [7:0] REG_CNT_TRACK_DROP      = 8'h25;
  localparam logic [7:0] REG_CNT_PAIRS           = 8'h26;
  localparam logic [7:0] REG_CNT_SHARED_OVERFLOW = 8'h27;

  localparam logic [31:0] ID_VALUE = 32'h494C524D;

  localparam logic [31:0] STATUS_RELOAD     = 32'h1;
  localparam logic [31:0] STATUS_COLLISION  = 32'h2;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h4;

  localparam logic [4:0]  CFG_WINDOW_RESET     = 5'd15;
  localparam logic [10:0] CFG_RADIUS_MAX_RESET = 11'd2047;
  localparam logic [5:0]  CFG_MIN_VOTES_RESET  = 6'd8;

  function automatic bit reg_exists(input logic [7:0] address);
    return address inside {REG_ID, REG_STATUS, REG_CFG_WINDOW, REG_CFG_RADIUS_MAX,
                           REG_CFG_MIN_VOTES, [REG_BX_COUNT:REG_CNT_SHARED_OVERFLOW]};
  endfunction

  function automatic bit reg_writable(input logic [7:0] address);
    return address inside {REG_STATUS, REG_CFG_WINDOW, REG_CFG_RADIUS_MAX, REG_CFG_MIN_VOTES};
  endfunction

  function automatic bit reg_core_side(input logic [7:0] address);
    return address >= 8'h10;
  endfunction

  function automatic logic [31:0] reg_mask(input logic [7:0] address);
    case (address)
      REG_ID:             return 32'hFFFF_FFFF;
      REG_STATUS:         return 32'h7;
      REG_CFG_WINDOW:     return 32'h1F;
      REG_CFG_RADIUS_MAX: return 32'h7FF;
      REG_CFG_MIN_VOTES:  return 32'h3F;
      REG_BX_COUNT:       return 32'hFFF;
      default:            return 32'hFFFF;
    endcase
  endfunction

  function automatic logic [31:0] reg_reset(input logic [7:0] address);
    case (address)
      REG_ID:             return ID_VALUE;
      REG_CFG_WINDOW:     return 32'(CFG_WINDOW_RESET);
      REG_CFG_RADIUS_MAX: return 32'(CFG_RADIUS_MAX_RESET);
      REG_CFG_MIN_VOTES:  return 32'(CFG_MIN_VOTES_RESET);
      default:            return 32'h0;
    endcase
  endfunction

  // ==========================================================================
  // Ring frames
  // ==========================================================================

  localparam logic [3:0] OP_READ       = 4'h1;
  localparam logic [3:0] OP_WRITE      = 4'h2;
  localparam logic [3:0] OP_READ_RESP  = 4'h9;
  localparam logic [3:0] OP_WRITE_RESP = 4'hA;
  localparam logic [3:0] OP_ERROR      = 4'hF;

  typedef struct packed {
    logic [3:0]  op;
    logic [3:0]  hop;
    logic [7:0]  address;
    logic [31:0] data;
  } ring_frame_t;

  function automatic logic [7:0] frame_byte(input ring_frame_t frame, input int index);
    case (index)
      0:       return {frame.op, frame.hop};
      1:       return frame.address;
      2:       return frame.data[7:0];
      3:       return frame.data[15:8];
      4:       return frame.data[23:16];
      default: return frame.data[31:24];
    endcase
  endfunction

  function automatic ring_frame_t frame_from_bytes(input logic [7:0] bytes [6]);
    ring_frame_t frame;
    frame.op      = bytes[0][7:4];
    frame.hop     = bytes[0][3:0];
    frame.address = bytes[1];
    frame.data    = {bytes[5], bytes[4], bytes[3], bytes[2]};
    return frame;
  endfunction

  // ==========================================================================
  // Crossing count
  // ==========================================================================

  function automatic logic [11:0] crossing_back(input logic [11:0] count, input int back);
    int value;
    value = int'(count) - back;
    while (value < 0)
      value = value + ORBIT_LENGTH;
    return 12'(value % ORBIT_LENGTH);
  endfunction

  function automatic logic [11:0] crossing_ahead(input logic [11:0] count, input int ahead);
    return 12'((int'(count) + ahead) % ORBIT_LENGTH);
  endfunction

  // ==========================================================================
  // Input words
  // ==========================================================================

  function automatic logic [31:0] stream_word(input int sector, input int bank, input int layer,
                                              input int tube, input int radius, input logic [6:0] tag);
    logic [31:0] word;
    word[31:29] = 3'(sector);
    word[28:26] = 3'(bank);
    word[25:24] = 2'(layer);
    word[23:18] = 6'(tube);
    word[17:7]  = 11'(radius);
    word[6:0]   = tag;
    return word;
  endfunction

  // Hit on road layer 0..23 (bank = layer / 4)
  function automatic logic [31:0] layer_hit(input int sector, input int road_layer, input int tube,
                                            input int radius, input logic [6:0] tag);
    return stream_word(sector, road_layer / 4, road_layer % 4, tube, radius, tag);
  endfunction

  function automatic logic [63:0] cand_word(input int sector, input logic [6:0] tag, input logic [6:0] id,
                                            input int pos, input int slope, input logic [28:0] spare);
    logic [63:0] word;
    word[63:61] = 3'(sector);
    word[60:54] = tag;
    word[53:47] = id;
    word[46:37] = 10'(pos);
    word[36:29] = 8'(slope);
    word[28:0]  = spare;
    return word;
  endfunction

  // Tube read by a road in one layer, or -1 outside the chamber
  function automatic int road_tube_at(input int pos, input int slope, input int road_layer);
    int position;
    position = pos + slope * road_layer - ((road_layer % 2 == 1) ? 8 : 0);
    if (position < 0 || position >= 1024)
      return -1;
    return position / 16;
  endfunction

  // ==========================================================================
  // Track order
  // ==========================================================================

  function automatic int track_magnitude(input logic [63:0] track);
    logic signed [13:0] sagitta;
    sagitta = track[47:34];
    return (sagitta < 0) ? -int'(sagitta) : int'(sagitta);
  endfunction

  // Order key: |sagitta|, then sector, then slot
  function automatic int track_key(input logic [63:0] track);
    return track_magnitude(track) * 16 + int'(track[63:61]) * 2 + int'(track[60]);
  endfunction

endpackage
