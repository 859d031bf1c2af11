// Reorder slots: sixteen 18-bit accumulators per query, retired in query order against result credits.
// Query n uses slot n mod 4, counted by the last flags of admitted points, and its first point is
// admitted only when that slot is free. Lane sums add modulo 2^18 in any order, and a query retires
// when its last point is admitted, every admitted point is complete, it is the oldest and a credit is held.
module das_reorder
  import das_pkg::*;
  import das_head_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // admission of a new point
  output logic                              slot_ready,
  output logic [SLOT_BITS-1:0]              point_slot,
  input  logic                              point_taken,
  input  logic                              point_last,

  // accumulator read, one cycle ahead of the lane sums, selected a further cycle ahead
  input  logic [SLOT_BITS-1:0]              select_slot,
  input  logic [BEAT_BITS-1:0]              select_beat,

  // lane sums
  input  logic                              accumulate,
  input  logic [SLOT_BITS-1:0]              accumulate_slot,
  input  logic [BEAT_BITS-1:0]              accumulate_beat,
  input  logic                              point_done,
  input  logic [LANES-1:0][ACC_BITS-1:0]    sums,

  // result port
  output logic                              res_valid,
  output logic [RES_DATA_BITS-1:0]          res_data,
  input  logic                              res_credit,

  output logic                              busy
);

  localparam int CREDIT_BITS = $clog2(RES_CREDITS + 1);

  logic [SLOTS-1:0]                              slot_busy;
  logic [SLOTS-1:0]                              slot_closed;
  logic [SLOTS-1:0][COUNT_BITS-1:0]              admitted;
  logic [SLOTS-1:0][COUNT_BITS-1:0]              completed;
  logic [SLOTS-1:0][BEATS-1:0]                   fresh;
  logic [SLOTS-1:0][CHANNELS-1:0][ACC_BITS-1:0]  accumulator;
  logic                                          query_open;
  logic [SLOT_BITS-1:0]                          retire_slot;
  logic [CREDIT_BITS-1:0]                        credits;
  logic                                          retire;
  logic                                          retire_ready;
  logic                                          start;
  logic [SLOTS-1:0][BEATS-1:0]                   read_select;
  logic [LANES-1:0][ACC_BITS-1:0]                previous;
  logic [LANES-1:0][ACC_BITS-1:0]                total;

  assign start = point_taken && !query_open;
  // Retirement is decided from registered readiness. The cycle after a retirement is skipped,
  // because the readiness register has not yet seen it, which costs nothing at one result per query.
  assign retire = retire_ready && !res_valid;
  assign busy = slot_busy != '0 || credits != CREDIT_BITS'(RES_CREDITS);

  // slot state
  // slot_ready is registered. It is never stale when used, because points are admitted at least
  // two cycles apart and each admission updates the slot state in the cycle after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_ready <= 1'b0;
      retire_ready <= 1'b0;
      slot_busy <= '0;
      slot_closed <= '0;
      admitted <= '0;
      completed <= '0;
      query_open <= 1'b0;
      point_slot <= '0;
      retire_slot <= '0;
    end else begin
      slot_ready <= query_open || !slot_busy[point_slot];
      retire_ready <= slot_busy[retire_slot] && slot_closed[retire_slot] && admitted[retire_slot] == completed[retire_slot] && credits != '0;
      // Points admitted and points completed are counted apart, so each count has a plain increment
      // and the admission decision only selects it.
      for (int s = 0; s < SLOTS; s++) begin
        if (start && point_slot == SLOT_BITS'(s)) begin
          admitted[s] <= COUNT_BITS'(1);
          completed[s] <= '0;
        end else begin
          if (point_taken && point_slot == SLOT_BITS'(s)) begin
            admitted[s] <= admitted[s] + 1'b1;
          end
          if (point_done && accumulate_slot == SLOT_BITS'(s)) begin
            completed[s] <= completed[s] + 1'b1;
          end
        end
      end
      if (point_taken) begin
        slot_busy[point_slot] <= 1'b1;
        slot_closed[point_slot] <= point_last;
        query_open <= !point_last;
      end
      if (point_taken && point_last) begin
        point_slot <= point_slot + 1'b1;
      end
      if (retire) begin
        slot_busy[retire_slot] <= 1'b0;
        retire_slot <= retire_slot + 1'b1;
      end
    end
  end

  // A slot's accumulators are not cleared at retirement. Instead the first sum of each beat after
  // the slot is taken replaces the old value, which costs one flag per beat, not a clear per flop.
  always_ff @(posedge clk) begin
    if (start) begin
      fresh[point_slot] <= '1;
    end
    if (accumulate) begin
      fresh[accumulate_slot][accumulate_beat] <= 1'b0;
    end
  end

  // accumulation
  // The accumulators are read a cycle before the add, to keep the slot select off the adder. The
  // read never misses a write: the operation ahead of it writes another beat's channels.
  // The select is one-hot and registered, because a binary select would drive every accumulator.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int p = 0; p < BEATS; p++) begin
        read_select[s][p] <= select_slot == SLOT_BITS'(s) && select_beat == BEAT_BITS'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      logic [ACC_BITS-1:0] value;
      value = '0;
      for (int s = 0; s < SLOTS; s++) begin
        for (int p = 0; p < BEATS; p++) begin
          if (read_select[s][p] && !fresh[s][p]) begin
            value = value | accumulator[s][p * LANES + j];
          end
        end
      end
      previous[j] <= value;
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    das_prefix_adder #(.WIDTH(ACC_BITS)) u_adder (
      .a   (previous[j]),
      .b   (sums[j]),
      .sum (total[j])
    );
  end

  always_ff @(posedge clk) begin
    if (accumulate) begin
      for (int j = 0; j < LANES; j++) begin
        accumulator[accumulate_slot][int'(accumulate_beat) * LANES + j] <= total[j];
      end
    end
  end

  // retirement
  function automatic logic [RES_BITS-1:0] saturate(input logic [ACC_BITS-1:0] value);
    logic [ACC_BITS-RES_BITS:0] top;
    top = value[ACC_BITS-1:RES_BITS-1];
    if (top == '0 || top == '1) begin
      return value[RES_BITS-1:0];
    end else if (value[ACC_BITS-1]) begin
      return {1'b1, {(RES_BITS - 1){1'b0}}};
    end else begin
      return {1'b0, {(RES_BITS - 1){1'b1}}};
    end
  endfunction

  always_ff @(posedge clk) begin
    if (retire) begin
      for (int c = 0; c < CHANNELS; c++) begin
        res_data[RES_BITS*c +: RES_BITS] <= saturate(accumulator[retire_slot][c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      credits <= CREDIT_BITS'(RES_CREDITS);
    end else begin
      res_valid <= retire;
      if (retire && !res_credit) begin
        credits <= credits - 1'b1;
      end else if (res_credit && !retire) begin
        credits <= credits + 1'b1;
      end
    end
  end

endmodule
