// One cache bank: the tag and data macros of one pixel parity and the valid and LRU bits of its 64 sets.
// The tag word is compared in the cycle in which it leaves the macro, and the hit way goes straight
// into the data address register. An install reads the tag word, writes it back with the victim way
// replaced two cycles later, and writes the two data words in the cycles in which a lookup admitted
// in its place would have read them. Every macro input comes from a register of this module.
module das_bank
  import das_pkg::*;
  import das_head_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  flush,

  // stage 1: tag read, and the set's valid and LRU bits of the operation in stage 1
  input  logic                  tag_read,
  input  logic [SET_BITS-1:0]   tag_read_set,
  input  logic [SET_BITS-1:0]   state_set,

  // stage 2: lookup or install in this bank
  input  logic                  lookup,
  input  logic                  install,
  input  logic                  first_beat,
  input  logic [BEAT_BITS-1:0]  beat,
  input  line_t                 line,
  output logic                  hit,

  // stage 3: data written by an install
  input  logic [WORD_BITS-1:0]  install_word,

  // stage 4: capture of the read word or of the replayed word
  input  logic                  capture,
  input  logic                  replay,
  input  logic [WORD_BITS-1:0]  replay_word,

  // stage 5: lane inputs
  input  logic [BEAT_BITS-1:0]  lane_beat,
  output logic [LANES-1:0][7:0] pixel
);

  logic                       tag_ce;
  logic                       tag_we;
  logic [SET_BITS-1:0]        tag_address;
  logic [2*TAG_BITS-1:0]      tag_wdata;
  logic [2*TAG_BITS-1:0]      tag_rdata;
  logic                       data_ce;
  logic                       data_we;
  logic [SET_BITS+1:0]        data_address;
  logic [WORD_BITS-1:0]       data_rdata;
  logic [SETS-1:0][WAYS-1:0]  valid;
  logic [SETS-1:0]            lru;
  logic                       touch;
  logic [WORD_BITS-1:0]       word;

  logic [WAYS-1:0]            set_valid;
  logic                       set_lru;
  logic                       touch_here;
  logic [WAYS-1:0]            way_hit;
  logic                       victim;
  logic [2*TAG_BITS-1:0]      merged;
  logic                       install_write;
  logic                       way;
  logic                       half;
  logic                       word_start;

  // valid and LRU bits of the set, read a cycle ahead
  // A hit in stage 3 updates the LRU bit at the end of this cycle, so it is forwarded. Valid bits
  // change only with an install's tag write, which no lookup or install meets in stage 1.
  assign touch_here = touch && data_address[SET_BITS+1:2] == state_set;

  always_ff @(posedge clk) begin
    set_valid <= valid[state_set];
    set_lru <= touch_here ? !data_address[1] : lru[state_set];
  end

  // tag compare
  assign way_hit[0] = set_valid[0] && tag_rdata[TAG_BITS-1:0] == line.tag;
  assign way_hit[1] = set_valid[1] && tag_rdata[2*TAG_BITS-1:TAG_BITS] == line.tag;

  // victim: an invalid way, way 0 first, else the LRU way
  assign victim = !set_valid[0] ? 1'b0 : (!set_valid[1] ? 1'b1 : set_lru);
  assign merged = victim ? {line.tag, tag_rdata[TAG_BITS-1:0]} : {tag_rdata[2*TAG_BITS-1:TAG_BITS], line.tag};
  assign install_write = install && first_beat;

  // tag macro inputs
  // The merged word is written one cycle after the install's second beat, when admission has
  // taken no operation that reads a tag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_ce <= 1'b0;
      tag_we <= 1'b0;
    end else begin
      tag_ce <= tag_read || install_write;
      tag_we <= install_write;
    end
  end

  always_ff @(posedge clk) begin
    if (install_write) begin
      tag_address <= line.set;
      tag_wdata <= merged;
    end else if (tag_read) begin
      tag_address <= tag_read_set;
    end
  end

  das_tag_ram u_tag (
    .clk   (clk),
    .ce    (tag_ce),
    .we    (tag_we),
    .addr  (tag_address),
    .wdata (tag_wdata),
    .rdata (tag_rdata)
  );

  // hit, held for the later beats of the operation
  always_ff @(posedge clk) begin
    if (first_beat) begin
      hit <= lookup && way_hit != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touch <= 1'b0;
    end else begin
      touch <= first_beat && lookup && way_hit != '0;
    end
  end

  // data macro inputs
  // With fewer than eight lanes a word serves several beats, and it is read only in the first.
  assign word_start = (int'(beat) * LANES) % WORD_BYTES == 0;
  assign way = first_beat ? (install ? victim : way_hit[1]) : data_address[1];
  assign half = install ? beat[0] : 1'((int'(beat) * LANES) / WORD_BYTES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_ce <= 1'b0;
      data_we <= 1'b0;
    end else begin
      data_ce <= install || (lookup && word_start);
      data_we <= install;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup || install) begin
      data_address <= {line.set, way, half};
    end
  end

  das_data_ram u_data (
    .clk   (clk),
    .ce    (data_ce),
    .we    (data_we),
    .addr  (data_address),
    .wdata (install_word),
    .rdata (data_rdata)
  );

  // valid and LRU bits, updated with the install's tag write and on every hit
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      valid <= '0;
      lru <= '0;
    end else begin
      if (tag_we) begin
        valid[tag_address][data_address[1]] <= 1'b1;
        lru[tag_address] <= !data_address[1];
      end
      if (touch) begin
        lru[data_address[SET_BITS+1:2]] <= !data_address[1];
      end
    end
  end

  // capture
  always_ff @(posedge clk) begin
    if (capture) begin
      word <= replay ? replay_word : data_rdata;
    end
  end

  // lane bytes
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    if (LANES == WORD_BYTES) begin : g_direct
      assign pixel[j] = word[8*j +: 8];
    end else begin : g_select
      logic [BEAT_BITS+3:0] byte_index;

      assign byte_index = (BEAT_BITS + 4)'((int'(lane_beat) * LANES) % WORD_BYTES + j);
      assign pixel[j] = word[8*byte_index +: 8];
    end
  end

endmodule
