// Admission of the bank pipeline: picks the next operation and holds it in stage 1 for its beats.
// An install of a filled MSHR goes first, then a replay, a retry and a new point, each only when its
// resources are free. Admission also steers the corners to their banks and issues the tag reads.
// An install writes its tag word in the cycle after its two beats, so the operation admitted in
// that cycle may only be a replay, which reads no tag macro.
module das_admission
  import das_pkg::*;
  import das_head_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // new point
  input  logic                  point_valid,
  input  smp_t                  point,
  input  logic                  entry_free,
  input  logic [ENTRY_BITS-1:0] free_entry,
  input  logic                  slot_ready,
  input  logic [SLOT_BITS-1:0]  point_slot,

  // pending entry with a replay or a retry
  input  logic                  candidate_valid,
  input  logic                  candidate_replay,
  input  logic [ENTRY_BITS-1:0] candidate_entry,
  input  logic [BANK_BITS-1:0]  candidate_bank,
  input  logic [MSHR_BITS-1:0]  candidate_mshr,
  input  logic [BANKS-1:0]      candidate_retry,
  input  point_record_t         candidate_record,

  // filled MSHR waiting for its install
  input  logic                  install_valid,
  input  logic [MSHR_BITS-1:0]  install_mshr,
  input  logic [BANK_BITS-1:0]  install_bank,
  input  line_t                 install_line,

  // decisions
  output logic                  take_point,
  output point_record_t         point_record,
  output logic                  take_candidate,
  output logic                  take_install,

  // tag reads, registered at the tag macros
  output logic [BANKS-1:0]      tag_read,
  output logic [BANKS-1:0][SET_BITS-1:0] tag_read_set,

  // stage 1
  output logic                  stage_valid,
  output op_t                   stage
);

  logic                  last_beat;
  logic [BEAT_BITS-1:0]  final_beat;
  logic                  stage_free;
  logic                  after_install;
  logic                  take_replay;
  logic                  take_retry;
  logic                  admit;
  point_record_t         record;
  logic [1:0]            parity;
  logic [2:0]            x_even;
  logic [2:0]            y_even;
  line_t [BANKS-1:0]     corner_line;
  logic [BANKS-1:0]      point_lookup;
  op_t                   next;

  // stage occupancy
  // The last beat is flagged a cycle ahead, so that every admission decision starts at a flop.
  assign final_beat = (stage.kind == OP_INSTALL) ? BEAT_BITS'(INSTALL_BEATS - 1) : BEAT_BITS'(BEATS - 1);
  assign stage_free = !stage_valid || last_beat;
  assign after_install = stage_valid && stage.kind == OP_INSTALL && last_beat;

  // priority: install, replay, retry, new point
  assign take_install = stage_free && !after_install && install_valid;
  assign take_replay = stage_free && !take_install && candidate_valid && candidate_replay;
  assign take_retry = stage_free && !after_install && !install_valid && candidate_valid && !candidate_replay;
  assign take_point = stage_free && !after_install && !install_valid && !candidate_valid && point_valid && entry_free && slot_ready;
  assign take_candidate = take_replay || take_retry;
  assign admit = take_install || take_candidate || take_point;

  // point fields for the pending table
  assign point_record.slot = point_slot;
  assign point_record.level = point.level;
  assign point_record.weight = point.weight;
  assign point_record.fy = point.fy;
  assign point_record.fx = point.fx;
  assign point_record.y0 = point.y0;
  assign point_record.x0 = point.x0;

  // The source is selected by the registered candidate flag, not by the decision, to keep the
  // steering adders off the priority logic.
  assign record = candidate_valid ? candidate_record : point_record;

  // corner steering
  // Bank b holds corner b ^ {y0[0], x0[0]}. In banks with an even coordinate the corner is at
  // x0 or x0 + 1, whichever is even, so x[9:1] is x0[9:1] + x0[0] there and x0[9:1] elsewhere.
  // Only the set bits are formed here, with a 3-bit add; the tags follow in the next cycle.
  assign parity = {record.y0[0], record.x0[0]};
  assign x_even = record.x0[3:1] + 3'(record.x0[0]);
  assign y_even = record.y0[3:1] + 3'(record.y0[0]);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [2:0] x_set;
    logic [2:0] y_set;

    assign x_set = (b % 2 == 1) ? record.x0[3:1] : x_even;
    assign y_set = (b / 2 == 1) ? record.y0[3:1] : y_even;
    assign corner_line[b].set = {y_set, x_set};
    assign corner_line[b].tag = '0;
    assign point_lookup[b] = point.mask[2'(b) ^ parity];
  end

  // next operation
  always_comb begin
    next.beat = '0;
    next.entry = candidate_valid ? candidate_entry : free_entry;
    next.slot = record.slot;
    next.parity = parity;
    next.fx = record.fx;
    next.fy = record.fy;
    next.weight = record.weight;
    next.level = record.level;
    next.y0 = record.y0;
    next.x0 = record.x0;
    next.line = install_valid ? {BANKS{install_line}} : corner_line;
    next.bank = take_install ? install_bank : candidate_bank;
    next.mshr = take_install ? install_mshr : candidate_mshr;
    if (take_install) begin
      next.kind = OP_INSTALL;
      next.lookup = '0;
    end else if (take_replay) begin
      next.kind = OP_REPLAY;
      next.lookup = '0;
    end else if (take_retry) begin
      next.kind = OP_RETRY;
      next.lookup = candidate_retry;
    end else begin
      next.kind = OP_POINT;
      next.lookup = point_lookup;
    end
  end

  // tag reads
  for (genvar b = 0; b < BANKS; b++) begin : g_tag_read
    assign tag_read[b] = ((take_point || take_retry) && next.lookup[b]) || (take_install && install_bank == BANK_BITS'(b));
    assign tag_read_set[b] = next.line[b].set;
  end

  // stage 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= admit || (stage_valid && !last_beat);
    end
  end

  // A free stage loads the next operation whether or not it is admitted, so the decision drives
  // only the valid bit and the kind of the operation.
  always_ff @(posedge clk) begin
    if (stage_free) begin
      stage <= next;
      last_beat <= 1'b0;
    end else begin
      stage.beat <= stage.beat + 1'b1;
      last_beat <= stage.beat + 1'b1 == final_beat;
    end
  end

endmodule
