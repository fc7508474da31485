// ==========================================================================
// wfu_pkg.sv: shared sizes and record layouts of wfu
// ==========================================================================

package wfu_pkg;

  // sizes
  localparam int RETEST_CREDITS_DEFAULT = 8;
  localparam int OPEN_WARPS_DEFAULT     = 2;
  localparam int TABLE_ENTRIES          = 32;
  localparam int POSITIONS              = 512;
  localparam int LATE_LIMIT             = 15;
  localparam int PENDING_LIMIT          = 7;

  // quad on the intake
  typedef struct packed {
    logic [11:0] early_sequence;
    logic [11:0] tile;
    logic        tile_end;
    logic        slot;
    logic        quad_valid;
    logic        late;
    logic [3:0]  early_mask;
    logic [19:0] primitive_index;
    logic [7:0]  position;
    logic [3:0]  coverage;
    logic [95:0] depth;
  } quad_t;

  // pending buffer entry
  typedef struct packed {
    logic [19:0] primitive_index;
    logic [7:0]  position;
    logic [3:0]  coverage;
    logic [95:0] depth;
  } entry_t;

  // warp lane without its reserved bits
  typedef struct packed {
    logic [11:0] tile;
    logic        slot;
    logic [19:0] primitive_index;
    logic [7:0]  position;
    logic [3:0]  pass_mask;
    logic [3:0]  coverage;
    logic        replayed;
    logic        late;
    logic        valid;
  } lane_t;

  localparam int LANE_BITS = 52;
  localparam int WARP_BITS = 8 * LANE_BITS;

endpackage
