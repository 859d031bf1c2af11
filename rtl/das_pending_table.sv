// Pending-sample table: one entry for every admitted point until all its corners are resolved.
// An entry keeps the point and, per bank, whether its corner waits on an MSHR or for a free one.
// Each cycle the table offers, from registers, the lowest free entry for a new point and the lowest
// entry with work: a corner whose fill has arrived (replay) before corners that wait for an MSHR (retry).
// An entry is busy from its admission until the lookup stage has resolved it, so it never has two
// operations in the pipeline.
module das_pending_table
  import das_pkg::*;
  import das_head_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // new point
  input  logic                  allocate,
  input  logic [ENTRY_BITS-1:0] allocate_entry,
  input  point_record_t         allocate_record,
  output logic                  entry_free,
  output logic [ENTRY_BITS-1:0] free_entry,

  // replay or retry
  output logic                  candidate_valid,
  output logic                  candidate_replay,
  output logic [ENTRY_BITS-1:0] candidate_entry,
  output logic [BANK_BITS-1:0]  candidate_bank,
  output logic [MSHR_BITS-1:0]  candidate_mshr,
  output logic [BANKS-1:0]      candidate_retry,
  output point_record_t         candidate_record,
  input  logic                  issue,

  // resolution in the lookup stage
  input  logic                  resolve,
  input  logic [ENTRY_BITS-1:0] resolve_entry,
  input  logic [BANKS-1:0]      served,
  input  logic [BANKS-1:0]      assigned,
  input  logic [BANKS-1:0][MSHR_BITS-1:0] assigned_mshr,
  input  logic [BANKS-1:0]      retry,
  input  logic [BANKS-1:0]      miss,
  output logic                  complete,

  // MSHR status
  input  logic [MSHRS-1:0]      buffer_ready,
  input  logic                  mshr_free,
  output logic [MSHRS-1:0]      waited,

  output logic                  busy
);

  point_record_t                              record [PENDING];
  logic [PENDING-1:0]                         valid;
  logic [PENDING-1:0]                         in_flight;
  logic [PENDING-1:0][BANKS-1:0]              waiting;
  logic [PENDING-1:0][BANKS-1:0]              retrying;
  logic [PENDING-1:0][BANKS-1:0][MSHR_BITS-1:0] corner_mshr;

  logic [BANKS-1:0]                  next_waiting;
  logic [BANKS-1:0]                  next_retrying;
  logic                              free_found;
  logic [PENDING-1:0]                free_onehot;
  logic [PENDING-1:0]                free_offer;
  logic [ENTRY_BITS-1:0]             free_index;
  logic [PENDING*BANKS-1:0]          replay_ready;
  logic [PENDING*BANKS-1:0]          replay_held;
  logic [PENDING-1:0]                retry_held;
  logic [PENDING*BANKS-1:0]          idle_corner;
  logic                              replay_found;
  logic [PENDING-1:0]                replay_entry_ready;
  logic [PENDING-1:0]                replay_entry_onehot;
  logic [ENTRY_BITS-1:0]             replay_entry_index;
  logic [PENDING-1:0][BANKS-1:0]     replay_bank_onehot;
  logic [BANKS-1:0]                  pick_bank;
  logic [PENDING-1:0]                retry_ready;
  logic                              retry_found;
  logic [PENDING-1:0]                retry_onehot;
  logic [ENTRY_BITS-1:0]             retry_index;
  logic [PENDING-1:0]                pick;
  point_record_t                     pick_record;
  logic [BANKS-1:0]                  pick_retry;
  logic [MSHR_BITS-1:0]              pick_mshr;

  assign busy = |valid;

  // resolution
  assign next_waiting = (waiting[resolve_entry] & ~served) | assigned;
  assign next_retrying = (retrying[resolve_entry] & ~served) | retry;

  // Every missing corner is either assigned or marked for retry, so completion needs only the misses
  // and not the outcome of the allocation.
  assign complete = ((waiting[resolve_entry] | retrying[resolve_entry]) & ~served) == '0 && miss == '0;

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      in_flight <= '0;
      waiting <= '0;
      retrying <= '0;
    end else begin
      if (allocate) begin
        valid[allocate_entry] <= 1'b1;
        in_flight[allocate_entry] <= 1'b1;
      end
      if (issue) begin
        in_flight[candidate_entry] <= 1'b1;
      end
      if (resolve) begin
        valid[resolve_entry] <= !complete;
        in_flight[resolve_entry] <= 1'b0;
        waiting[resolve_entry] <= next_waiting;
        retrying[resolve_entry] <= next_retrying;
      end
    end
  end

  // point fields and MSHR of each waiting corner
  // The offered free entry takes the point fields in every cycle, so the write does not wait for
  // the admission decision. A free entry's fields are never read. The offer can still name the
  // entry allocated in the cycle before, which its valid bit then protects.
  always_ff @(posedge clk) begin
    for (int e = 0; e < PENDING; e++) begin
      if (free_offer[e] && !valid[e]) begin
        record[e] <= allocate_record;
      end
    end
    if (resolve) begin
      for (int b = 0; b < BANKS; b++) begin
        if (assigned[b]) begin
          corner_mshr[resolve_entry][b] <= assigned_mshr[b];
        end
      end
    end
  end

  // MSHRs with waiting corners
  always_comb begin
    waited = '0;
    for (int e = 0; e < PENDING; e++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (waiting[e][b]) begin
          waited[corner_mshr[e][b]] = 1'b1;
        end
      end
    end
  end

  // index of a one-hot bank vector
  function automatic logic [BANK_BITS-1:0] onehot_index(input logic [BANKS-1:0] onehot);
    logic [BANK_BITS-1:0] index;
    index = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (onehot[b]) begin
        index = index | BANK_BITS'(b);
      end
    end
    return index;
  endfunction

  // work of each entry
  // The work vectors are registered and masked with the current in-flight bits, which keeps the
  // MSHR state off the pick. An entry's work never appears in the register while it is in flight
  // and is only ever late by a cycle, so the mask is all the correction that is needed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_held <= '0;
      retry_held <= '0;
    end else begin
      for (int e = 0; e < PENDING; e++) begin
        for (int b = 0; b < BANKS; b++) begin
          replay_held[e*BANKS+b] <= valid[e] && !in_flight[e] && waiting[e][b] && buffer_ready[corner_mshr[e][b]];
        end
        retry_held[e] <= valid[e] && !in_flight[e] && retrying[e] != '0 && mshr_free;
      end
    end
  end

  for (genvar e = 0; e < PENDING; e++) begin : g_ready
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign idle_corner[e*BANKS+b] = !in_flight[e];
    end
  end

  assign replay_ready = replay_held & idle_corner;
  assign retry_ready = retry_held & ~in_flight;

  // lowest free entry, lowest replay, lowest retry
  das_first_one #(.WIDTH(PENDING)) u_free (
    .request (~valid),
    .found   (free_found),
    .onehot  (free_onehot),
    .index   (free_index)
  );

  // replay: lowest entry with a ready corner, and its lowest ready corner
  for (genvar e = 0; e < PENDING; e++) begin : g_replay
    assign replay_entry_ready[e] = replay_ready[e*BANKS +: BANKS] != '0;

    das_first_one #(.WIDTH(BANKS)) u_bank (
      .request (replay_ready[e*BANKS +: BANKS]),
      .found   (),
      .onehot  (replay_bank_onehot[e]),
      .index   ()
    );
  end

  das_first_one #(.WIDTH(PENDING)) u_replay (
    .request (replay_entry_ready),
    .found   (replay_found),
    .onehot  (replay_entry_onehot),
    .index   (replay_entry_index)
  );

  das_first_one #(.WIDTH(PENDING)) u_retry (
    .request (retry_ready),
    .found   (retry_found),
    .onehot  (retry_onehot),
    .index   (retry_index)
  );

  // fields of the picked entry, read through its one-hot select
  always_comb begin
    pick_record = '0;
    pick_retry = '0;
    pick_mshr = '0;
    pick_bank = '0;
    for (int e = 0; e < PENDING; e++) begin
      pick[e] = replay_found ? replay_entry_onehot[e] : retry_onehot[e];
      if (pick[e]) begin
        pick_record = pick_record | record[e];
        pick_retry = pick_retry | retrying[e];
      end
      if (replay_entry_onehot[e]) begin
        pick_bank = pick_bank | replay_bank_onehot[e];
        for (int b = 0; b < BANKS; b++) begin
          if (replay_bank_onehot[e][b]) begin
            pick_mshr = pick_mshr | corner_mshr[e][b];
          end
        end
      end
    end
  end

  // Offers are registered. They cannot be stale when used, because operations are admitted at
  // least two cycles apart and every admission updates the table in the cycle after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_free <= 1'b0;
      candidate_valid <= 1'b0;
    end else begin
      entry_free <= free_found;
      candidate_valid <= replay_found || retry_found;
    end
  end

  always_ff @(posedge clk) begin
    free_entry <= free_index;
    free_offer <= free_onehot;
    candidate_replay <= replay_found;
    candidate_entry <= replay_found ? replay_entry_index : retry_index;
    candidate_bank <= onehot_index(pick_bank);
    candidate_mshr <= pick_mshr;
    candidate_record <= pick_record;
    candidate_retry <= pick_retry;
  end

endmodule
