// Result scoreboard against the reference model's expected beats
//
// The stream source pushes each query the design closes, with the range of apply
// positions it may have been computed under. A position is one configuration in the order
// software applied them, so a query's result must match one configuration in its range,
// never an earlier one than the query before it. Beats must come heads 0 to 7 with TLAST
// on head 7, queries in order.
`timescale 1ns/1ps

module das_tb_scoreboard (
  input logic         aclk,
  input logic         aresetn,
  input logic         tvalid,
  input logic         tready,
  input logic [255:0] tdata,
  input logic [2:0]   tid,
  input logic         tlast
);

  import das_tb_pkg::*;

  localparam int EXPECTED_MAX = 16384;
  localparam int HISTORY_MAX = 1024;

  typedef struct packed {
    logic [31:0] query;
    logic [31:0] first;
    logic [31:0] last;
    logic [63:0] closed;
  } entry_t;

  logic [255:0] expected [0:EXPECTED_MAX-1];
  int unsigned  config_count = 1;
  int unsigned  history [HISTORY_MAX];
  int unsigned  requested = 0;
  int unsigned  applied = 0;
  int unsigned  floor_position = 0;

  entry_t       queue [$];
  logic [255:0] beats [HEADS];
  int unsigned  collected = 0;
  int unsigned  queries_checked = 0;
  int unsigned  beats_checked = 0;

  initial
    foreach (history[i])
      history[i] = 0;

  task automatic load(input string path, input int unsigned configs);
    $readmemh(path, expected);
    config_count = configs;
  endtask

  // Apply positions
  task automatic request(input int unsigned config_index);
    requested++;
    history[requested] = config_index;
  endtask

  task automatic mark_applied();
    applied = requested;
  endtask

  function automatic int unsigned config_at(input int unsigned position);
    return history[position];
  endfunction

  task automatic push(input int unsigned query, input int unsigned first, input int unsigned last,
                      input longint unsigned closed);
    entry_t entry;
    entry.query = query;
    entry.first = first;
    entry.last = last;
    entry.closed = closed;
    queue.push_back(entry);
  endtask

  // A core reset loses every query in flight
  task automatic clear();
    queue.delete();
    collected = 0;
  endtask

  function automatic int unsigned owed();
    return queue.size();
  endfunction

  // Cycle in which the query of an owed beat closed at the input, counting from the next beat
  // due, or all ones when fewer beats are owed
  function automatic longint unsigned closed_at_beat(input int unsigned place);
    int unsigned index;
    index = (collected + place) / HEADS;
    if (index >= queue.size())
      return '1;
    return queue[index].closed;
  endfunction

  function automatic logic [255:0] expected_beat(input int unsigned query, input int unsigned position,
                                                 input int unsigned head);
    return expected[(query * config_count + history[position]) * HEADS + head];
  endfunction

  function automatic string difference(input logic [255:0] seen, input logic [255:0] wanted);
    for (int channel = 0; channel < 16; channel++)
      if (seen[16*channel +: 16] != wanted[16*channel +: 16])
        return $sformatf("channel %0d is %0d, expected %0d", channel,
                         $signed(seen[16*channel +: 16]), $signed(wanted[16*channel +: 16]));
    return "equal";
  endfunction

  task automatic judge(input entry_t entry);
    int unsigned low;
    int chosen = -1;
    low = entry.first > floor_position ? entry.first : floor_position;
    for (int unsigned position = low; position <= entry.last && chosen < 0; position++) begin
      bit match = 1'b1;
      for (int head = 0; head < HEADS; head++)
        if (beats[head] != expected_beat(entry.query, position, head))
          match = 1'b0;
      if (match)
        chosen = position;
    end
    if (chosen < 0) begin
      string later;
      later = entry.last > low ? " or a later one" : "";
      for (int head = 0; head < HEADS; head++)
        if (beats[head] != expected_beat(entry.query, low, head)) begin
          fail($sformatf("query %0d head %0d: %s (configuration %0d%s)", entry.query, head,
                         difference(beats[head], expected_beat(entry.query, low, head)), config_at(low), later));
          break;
        end
    end else begin
      floor_position = chosen;
    end
    queries_checked++;
  endtask

  always @(posedge aclk)
    if (aresetn && tvalid && tready) begin
      beats_checked++;
      if (queue.size() == 0) begin
        fail($sformatf("result beat of head %0d with no query owed", tid));
      end else begin
        check(tid == 3'(collected), $sformatf("query %0d: m_axis_tid %0d where head %0d was due",
                                              queue[0].query, tid, collected));
        check(tlast == (collected == HEADS - 1), $sformatf("query %0d head %0d: m_axis_tlast is %0d",
                                                         queue[0].query, collected, tlast));
        beats[collected] = tdata;
        collected++;
        if (collected == HEADS) begin
          judge(queue[0]);
          void'(queue.pop_front());
          collected = 0;
        end
      end
    end

endmodule
