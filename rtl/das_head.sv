// Head partition: a four-bank sampling cache with its miss handling, lanes and reorder slots.
// Points pass from the input register through an eight-point queue to admission, which sends one
// operation at a time down the bank pipeline: a lookup of a new point, a replay of a corner from its
// MSHR buffer, a retried lookup or the install of a fill. Lane sums are added into the query's reorder
// slot. One root clock gate stops everything but the edge registers and the gate's own logic when idle.
module das_head
  import das_pkg::*;
  import das_head_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     rst_n,
  input  logic                     smp_valid,
  input  smp_t                     smp_data,
  output logic                     smp_credit,
  output logic                     miss_valid,
  output miss_t                    miss_data,
  input  logic                     fill_valid,
  input  fill_t                    fill_data,
  output logic                     res_valid,
  output logic [RES_DATA_BITS-1:0] res_data,
  input  logic                     res_credit,
  input  logic                     ctl_flush,
  output logic                     stat_idle,
  output logic                     stat_hit,
  input  logic                     scan_en,
  input  logic [3:0]               scan_in,
  output logic [3:0]               scan_out
);

  localparam int RESET_STRETCH = 4;

  // ungated domain
  logic                     reset_edge;
  logic [RESET_STRETCH-1:0] reset_stretch;
  logic                     core_rst_n;
  logic                     smp_valid_edge;
  smp_t                     smp_data_edge;
  logic                     res_credit_edge;
  logic                     flush_edge;
  logic                     busy;
  logic                     clock_enable;
  logic                     gated_clk;

  // fills
  logic                     fill_valid_edge;
  fill_t                    fill_data_edge;

  // queue and admission
  logic                     queue_busy;
  logic                     head_valid;
  smp_t                     head_point;
  logic                     take_point;
  logic                     take_candidate;
  logic                     take_install;
  point_record_t            point_record;
  logic [BANKS-1:0]         tag_read;
  logic [BANKS-1:0][SET_BITS-1:0] tag_read_set;

  // pending table
  logic                     pending_busy;
  logic                     entry_free;
  logic [ENTRY_BITS-1:0]    free_entry;
  logic                     candidate_valid;
  logic                     candidate_replay;
  logic [ENTRY_BITS-1:0]    candidate_entry;
  logic [BANK_BITS-1:0]     candidate_bank;
  logic [MSHR_BITS-1:0]     candidate_mshr;
  logic [BANKS-1:0]         candidate_retry;
  point_record_t            candidate_record;
  logic                     complete;
  logic [MSHRS-1:0]         waited;
  logic [MSHRS-1:0]         replaying;

  // MSHRs
  logic                     mshr_busy;
  logic [BANKS-1:0]         assigned;
  logic [BANKS-1:0][MSHR_BITS-1:0] assigned_mshr;
  logic [BANKS-1:0]         retry;
  logic                     install_valid;
  logic [MSHR_BITS-1:0]     install_mshr;
  logic [BANK_BITS-1:0]     install_bank;
  line_t                    install_line;
  logic [WORD_BITS-1:0]     install_word;
  logic [WORD_BITS-1:0]     replay_word;
  logic [MSHRS-1:0]         buffer_ready;
  logic [MSHRS-1:0]         failed;
  logic                     mshr_free;

  // pipeline
  logic                     stage1_valid;
  op_t                      stage1;
  op_t                      stage1_tagged;
  logic                     stage2_valid;
  op_t                      stage2;
  logic                     stage3_valid;
  op_t                      stage3;
  logic                     stage4_valid;
  op_t                      stage4;
  logic                     stage4_complete;
  logic [BANKS-1:0]         stage4_use;
  logic                     stage5_valid;
  op_t                      stage5;
  logic                     stage5_complete;
  logic                     stage6_valid;
  op_t                      stage6;
  logic                     stage6_complete;
  logic                     stage7_valid;
  op_t                      stage7;
  logic                     stage7_complete;

  logic                     stage2_first;
  logic                     stage2_lookup_op;
  logic [BANKS-1:0]         bank_lookup;
  logic [BANKS-1:0]         bank_install;
  logic                     stage3_first;
  logic [BANKS-1:0]         stage3_lookup;
  logic                     stage3_lookup_op;
  logic [BANKS-1:0]         bank_hit;
  logic [BANKS-1:0]         miss;
  logic [BANKS-1:0]         served;
  logic [BANKS-1:0]         use_corner;
  logic                     resolve;
  logic                     capture;
  logic [BANKS-1:0]         bank_replay;

  // lanes
  logic [3:0][7:0]          corner_weight;
  logic [BANKS-1:0][7:0]    lane_weight;
  logic [BANKS-1:0][LANES-1:0][7:0] bank_pixel;
  logic [LANES-1:0][ACC_BITS-1:0]   lane_sum;

  // reorder
  logic                     reorder_busy;
  logic                     slot_ready;
  logic [SLOT_BITS-1:0]     point_slot;

  assign scan_out = '0;

  // tag of the corner in bank b: {level, y[9:4], x[9:4]}
  function automatic logic [TAG_BITS-1:0] corner_tag(input op_t op, input int b);
    logic [8:0] x_high;
    logic [8:0] y_high;
    x_high = op.x0[9:1] + 9'((b % 2 == 0) && op.x0[0]);
    y_high = op.y0[9:1] + 9'((b / 2 == 0) && op.y0[0]);
    return {op.level, y_high[8:3], x_high[8:3]};
  endfunction

  // ungated edge registers
  always_ff @(posedge core_clk) begin
    reset_edge <= rst_n;
    smp_data_edge <= smp_data;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_edge) begin
      smp_valid_edge <= 1'b0;
      res_credit_edge <= 1'b0;
      flush_edge <= 1'b0;
    end else begin
      smp_valid_edge <= smp_valid;
      res_credit_edge <= res_credit;
      flush_edge <= ctl_flush;
    end
  end

  // The internal reset is held four cycles past rst_n, and the clock gate stays open throughout.
  always_ff @(posedge core_clk) begin
    if (!reset_edge) begin
      reset_stretch <= '0;
    end else begin
      reset_stretch <= {reset_stretch[RESET_STRETCH-2:0], 1'b1};
    end
  end

  assign core_rst_n = reset_stretch[RESET_STRETCH-1];

  // root clock gate
  // Busy comes from gated flops, which hold still while the gate is closed. A result credit needs
  // no term of its own, because the gate is open while any credit is owed.
  assign busy = queue_busy || pending_busy || mshr_busy || reorder_busy;
  assign clock_enable = !core_rst_n || smp_valid_edge || flush_edge || busy;

  das_clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  always_ff @(posedge core_clk) begin
    stat_idle <= reset_edge && !clock_enable;
  end

  // fill edge register
  // The gate is open while any MSHR waits, so a fill never meets a stopped clock.
  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      fill_valid_edge <= 1'b0;
    end else begin
      fill_valid_edge <= fill_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    fill_data_edge <= fill_data;
  end

  // input queue
  das_input_queue u_queue (
    .clk        (gated_clk),
    .rst_n      (core_rst_n),
    .in_valid   (smp_valid_edge),
    .in_point   (smp_data_edge),
    .take       (take_point),
    .head_valid (head_valid),
    .head_point (head_point),
    .busy       (queue_busy)
  );

  // stage 1: admission
  das_admission u_admission (
    .clk              (gated_clk),
    .rst_n            (core_rst_n),
    .point_valid      (head_valid),
    .point            (head_point),
    .entry_free       (entry_free),
    .free_entry       (free_entry),
    .slot_ready       (slot_ready),
    .point_slot       (point_slot),
    .candidate_valid  (candidate_valid),
    .candidate_replay (candidate_replay),
    .candidate_entry  (candidate_entry),
    .candidate_bank   (candidate_bank),
    .candidate_mshr   (candidate_mshr),
    .candidate_retry  (candidate_retry),
    .candidate_record (candidate_record),
    .install_valid    (install_valid),
    .install_mshr     (install_mshr),
    .install_bank     (install_bank),
    .install_line     (install_line),
    .take_point       (take_point),
    .point_record     (point_record),
    .take_candidate   (take_candidate),
    .take_install     (take_install),
    .tag_read         (tag_read),
    .tag_read_set     (tag_read_set),
    .stage_valid      (stage1_valid),
    .stage            (stage1)
  );

  // pipeline registers
  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
      stage7_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid && stage3.kind != OP_INSTALL;
      stage5_valid <= stage4_valid;
      stage6_valid <= stage5_valid;
      stage7_valid <= stage6_valid;
    end
  end

  // Lookup tags are formed from the point's coordinates between stages 1 and 2, off the admission path.
  always_comb begin
    stage1_tagged = stage1;
    if (stage1.kind != OP_INSTALL) begin
      for (int b = 0; b < BANKS; b++) begin
        stage1_tagged.line[b].tag = corner_tag(stage1, b);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    stage2 <= stage1_tagged;
    stage3 <= stage2;
    stage4 <= stage3;
    stage5 <= stage4;
    stage6 <= stage5;
    stage7 <= stage6;
    stage5_complete <= stage4_complete;
    stage6_complete <= stage5_complete;
    stage7_complete <= stage6_complete;
  end

  // stage 2: tag compare and MSHR match
  assign stage2_first = stage2_valid && stage2.beat == '0;
  assign stage2_lookup_op = stage2.kind == OP_POINT || stage2.kind == OP_RETRY;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign bank_lookup[b] = stage2_valid && stage2_lookup_op && stage2.lookup[b];
    assign bank_install[b] = stage2_valid && stage2.kind == OP_INSTALL && stage2.bank == BANK_BITS'(b) && !failed[stage2.mshr];
    assign bank_replay[b] = stage4.kind == OP_REPLAY && stage4.bank == BANK_BITS'(b);

    das_bank u_bank (
      .clk          (gated_clk),
      .rst_n        (core_rst_n),
      .flush        (flush_edge),
      .tag_read     (tag_read[b]),
      .tag_read_set (tag_read_set[b]),
      .state_set    (stage1.line[b].set),
      .lookup       (bank_lookup[b]),
      .install      (bank_install[b]),
      .first_beat   (stage2_first),
      .beat         (stage2.beat),
      .line         (stage2.line[b]),
      .hit          (bank_hit[b]),
      .install_word (install_word),
      .capture      (capture),
      .replay       (bank_replay[b]),
      .replay_word  (replay_word),
      .lane_beat    (stage5.beat),
      .pixel        (bank_pixel[b])
    );
  end

  // stage 3: miss handling and resolution of the pending entry
  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      stage3_lookup <= '0;
    end else begin
      stage3_lookup <= (stage2_first && stage2_lookup_op) ? stage2.lookup : '0;
    end
  end

  assign stage3_first = stage3_valid && stage3.beat == '0;
  assign stage3_lookup_op = stage3.kind == OP_POINT || stage3.kind == OP_RETRY;
  assign miss = stage3_lookup & ~bank_hit;
  assign served = (stage3.kind == OP_REPLAY) ? BANKS'(1) << stage3.bank : stage3.lookup;
  assign resolve = stage3_first && stage3.kind != OP_INSTALL;

  for (genvar b = 0; b < BANKS; b++) begin : g_use
    assign use_corner[b] = stage3_lookup_op ? bank_hit[b] : (stage3.kind == OP_REPLAY && stage3.bank == BANK_BITS'(b) && !failed[stage3.mshr]);
  end

  das_mshr_file u_mshr (
    .clk               (gated_clk),
    .rst_n             (core_rst_n),
    .fill_valid        (fill_valid_edge),
    .fill              (fill_data_edge),
    .match_lookup      (bank_lookup),
    .match_line        (stage2.line),
    .miss              (miss),
    .miss_line         (stage3.line),
    .assigned          (assigned),
    .assigned_mshr     (assigned_mshr),
    .retry             (retry),
    .install_valid     (install_valid),
    .install_mshr      (install_mshr),
    .install_bank      (install_bank),
    .install_line      (install_line),
    .install_start     (take_install),
    .install_word_load (stage1_valid && stage1.kind == OP_INSTALL),
    .install_word_mshr (stage1.mshr),
    .install_word_half (stage1.beat[0]),
    .install_word      (install_word),
    .install_done      (stage3_first && stage3.kind == OP_INSTALL),
    .install_done_mshr (stage3.mshr),
    .replay_mshr       (stage4.mshr),
    .replay_half       (1'((int'(stage4.beat) * LANES) / WORD_BYTES)),
    .replay_word       (replay_word),
    .buffer_ready      (buffer_ready),
    .failed            (failed),
    .waited            (waited | replaying),
    .free              (mshr_free),
    .miss_valid        (miss_valid),
    .miss_data         (miss_data),
    .busy              (mshr_busy)
  );

  das_pending_table u_pending (
    .clk              (gated_clk),
    .rst_n            (core_rst_n),
    .allocate         (take_point),
    .allocate_entry   (free_entry),
    .allocate_record  (point_record),
    .entry_free       (entry_free),
    .free_entry       (free_entry),
    .candidate_valid  (candidate_valid),
    .candidate_replay (candidate_replay),
    .candidate_entry  (candidate_entry),
    .candidate_bank   (candidate_bank),
    .candidate_mshr   (candidate_mshr),
    .candidate_retry  (candidate_retry),
    .candidate_record (candidate_record),
    .issue            (take_candidate),
    .resolve          (resolve),
    .resolve_entry    (stage3.entry),
    .served           (served),
    .assigned         (assigned),
    .assigned_mshr    (assigned_mshr),
    .retry            (retry),
    .miss             (miss),
    .complete         (complete),
    .buffer_ready     (buffer_ready),
    .mshr_free        (mshr_free),
    .waited           (waited),
    .busy             (pending_busy)
  );

  // A replay frees its corner in stage 3, but its later beats read the MSHR buffer up to stage 4,
  // so those beats hold the MSHR.
  always_comb begin
    replaying = '0;
    if (stage1_valid && stage1.kind == OP_REPLAY && stage1.beat != '0) begin
      replaying[stage1.mshr] = 1'b1;
    end
    if (stage2_valid && stage2.kind == OP_REPLAY && stage2.beat != '0) begin
      replaying[stage2.mshr] = 1'b1;
    end
    if (stage3_valid && stage3.kind == OP_REPLAY && stage3.beat != '0) begin
      replaying[stage3.mshr] = 1'b1;
    end
  end

  // outcome of the first beat, held for the others
  always_ff @(posedge gated_clk) begin
    if (stage3_first) begin
      stage4_complete <= complete;
      stage4_use <= use_corner;
    end
  end

  // port pulses
  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      smp_credit <= 1'b0;
      stat_hit <= 1'b0;
    end else begin
      smp_credit <= take_point;
      stat_hit <= stage3_first && stage3.kind == OP_POINT && miss == '0;
    end
  end

  // stage 4: corner weights and word capture
  assign capture = (int'(stage4.beat) * LANES) % WORD_BYTES == 0;

  das_corner_weight u_corner_weight (
    .clk           (gated_clk),
    .rst_n         (core_rst_n),
    .in_valid      (stage2_valid),
    .fx            (stage2.fx),
    .fy            (stage2.fy),
    .weight        (stage2.weight),
    .out_valid     (),
    .corner_weight (corner_weight)
  );

  // Bank b takes corner b ^ {y0[0], x0[0]}. Corners that missed, are masked or belong to another
  // replay get weight zero, so their lanes add nothing.
  always_ff @(posedge gated_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      lane_weight[b] <= stage4_use[b] ? corner_weight[2'(b) ^ stage4.parity] : 8'd0;
    end
  end

  // stages 5 and 6: lanes
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [3:0][7:0] pixel;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign pixel[b] = bank_pixel[b][j];
    end

    das_lane u_lane (
      .clk       (gated_clk),
      .rst_n     (core_rst_n),
      .pixel     (pixel),
      .weight    (lane_weight),
      .in_valid  (stage5_valid),
      .sum       (lane_sum[j]),
      .out_valid ()
    );
  end

  // stage 7: accumulation and retirement
  das_reorder u_reorder (
    .clk             (gated_clk),
    .rst_n           (core_rst_n),
    .slot_ready      (slot_ready),
    .point_slot      (point_slot),
    .point_taken     (take_point),
    .point_last      (head_point.last),
    .select_slot     (stage5.slot),
    .select_beat     (stage5.beat),
    .accumulate      (stage7_valid),
    .accumulate_slot (stage7.slot),
    .accumulate_beat (stage7.beat),
    .point_done      (stage7_valid && stage7_complete && stage7.beat == BEAT_BITS'(BEATS - 1)),
    .sums            (lane_sum),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .res_credit      (res_credit_edge),
    .busy            (reorder_busy)
  );

endmodule
