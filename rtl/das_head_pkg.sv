// Head partition sizes and the operation that flows through its bank pipeline
package das_head_pkg;

  import das_pkg::*;

  localparam int ENTRY_BITS = $clog2(PENDING);
  localparam int MSHR_BITS = $clog2(MSHRS);
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int BANK_BITS = $clog2(BANKS);
  localparam int SET_BITS = $clog2(SETS);
  localparam int WORD_BITS = 64;
  localparam int WORD_BYTES = WORD_BITS / 8;
  localparam int COUNT_BITS = 5;

  // beats of one pass through the lanes, 16 / LANES
  localparam int BEATS = CHANNELS / LANES;
  localparam int BEAT_BITS = (BEATS > 2) ? $clog2(BEATS) : 1;

  // an install writes one data word per beat
  localparam int INSTALL_BEATS = 2;

  typedef enum logic [1:0] {
    OP_POINT,
    OP_RETRY,
    OP_REPLAY,
    OP_INSTALL
  } op_kind_t;

  // one pixel in its bank: tag {level, y[9:4], x[9:4]}, set {y[3:1], x[3:1]}
  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    logic [SET_BITS-1:0] set;
  } line_t;

  // point fields kept in the pending table
  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic [1:0]           level;
    logic [7:0]           weight;
    logic [5:0]           fy;
    logic [5:0]           fx;
    logic [9:0]           y0;
    logic [9:0]           x0;
  } point_record_t;

  // bank and mshr name the replayed corner or the installed pixel. In stage 1 the lines of a
  // lookup hold only their sets, and the tags are formed from x0, y0 and level on the way to stage 2.
  typedef struct packed {
    op_kind_t              kind;
    logic [BEAT_BITS-1:0]  beat;
    logic [BANKS-1:0]      lookup;
    logic [ENTRY_BITS-1:0] entry;
    logic [SLOT_BITS-1:0]  slot;
    logic [BANK_BITS-1:0]  bank;
    logic [MSHR_BITS-1:0]  mshr;
    logic [1:0]            parity;
    logic [5:0]            fx;
    logic [5:0]            fy;
    logic [7:0]            weight;
    logic [1:0]            level;
    logic [9:0]            y0;
    logic [9:0]            x0;
    line_t [BANKS-1:0]     line;
  } op_t;

endpackage
