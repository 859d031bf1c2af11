// Mezdra-DAS shared sizes and spine formats
package das_pkg;

  // lanes per partition, 4 to 8 accepted; a point takes 16 / LANES cycles
  localparam int LANES = 4;

  localparam int HEADS = 8;
  localparam int BANKS = 4;
  localparam int CHANNELS = 16;
  localparam int MSHRS = 4;
  localparam int PENDING = 16;
  localparam int SLOTS = 4;
  localparam int QUERY_POINTS = 16;

  // credits
  localparam int SMP_CREDITS = 8;
  localparam int RES_CREDITS = 2;

  // cache geometry
  localparam int SETS = 64;
  localparam int WAYS = 2;
  localparam int TAG_BITS = 14;
  localparam int ACC_BITS = 18;
  localparam int RES_BITS = 16;

  // point from the top to a partition, LSB first: x0, y0, fx, fy, mask, weight, level, last
  localparam int SMP_BITS = 47;

  typedef struct packed {
    logic       last;
    logic [1:0] level;
    logic [7:0] weight;
    logic [3:0] mask;
    logic [5:0] fy;
    logic [5:0] fx;
    logic [9:0] y0;
    logic [9:0] x0;
  } smp_t;

  // miss request from a partition: pixel of one corner and the MSHR that waits for it
  localparam int MISS_BITS = 24;

  typedef struct packed {
    logic [1:0] mshr;
    logic [1:0] level;
    logic [9:0] y;
    logic [9:0] x;
  } miss_t;

  // fill from the top: one pixel, channel c in bits 8c+7:8c
  localparam int FILL_BITS = 131;

  typedef struct packed {
    logic [1:0]   mshr;
    logic         error;
    logic [127:0] pixel;
  } fill_t;

  // result beat: channel c in bits 16c+15:16c, signed, 8 fraction bits
  localparam int RES_DATA_BITS = 256;

endpackage
