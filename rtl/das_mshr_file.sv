// Miss-status registers: four pixels being fetched, each with its own 128-bit fill buffer.
// A missing corner merges onto the MSHR that holds its pixel or takes a free one, lowest bank first,
// and the miss port sends one request a cycle. A fill is written into its buffer in the cycle after it
// arrives. An MSHR stays matchable until its install bubble has written the tag (an error fill takes
// a bubble too, and writes nothing), and it is freed once no corner waits on it or reads its buffer.
module das_mshr_file
  import das_pkg::*;
  import das_head_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // fill port, after its edge register
  input  logic                   fill_valid,
  input  fill_t                  fill,

  // stage 2: address match
  input  logic [BANKS-1:0]       match_lookup,
  input  line_t [BANKS-1:0]      match_line,

  // stage 3: merge or allocation of each missing corner
  input  logic [BANKS-1:0]       miss,
  input  line_t [BANKS-1:0]      miss_line,
  output logic [BANKS-1:0]       assigned,
  output logic [BANKS-1:0][MSHR_BITS-1:0] assigned_mshr,
  output logic [BANKS-1:0]       retry,

  // installs
  output logic                   install_valid,
  output logic [MSHR_BITS-1:0]   install_mshr,
  output logic [BANK_BITS-1:0]   install_bank,
  output line_t                  install_line,
  input  logic                   install_start,
  input  logic                   install_word_load,
  input  logic [MSHR_BITS-1:0]   install_word_mshr,
  input  logic                   install_word_half,
  output logic [WORD_BITS-1:0]   install_word,
  input  logic                   install_done,
  input  logic [MSHR_BITS-1:0]   install_done_mshr,

  // replays
  input  logic [MSHR_BITS-1:0]   replay_mshr,
  input  logic                   replay_half,
  output logic [WORD_BITS-1:0]   replay_word,
  output logic [MSHRS-1:0]       buffer_ready,
  output logic [MSHRS-1:0]       failed,
  input  logic [MSHRS-1:0]       waited,
  output logic                   free,

  // miss port
  output logic                   miss_valid,
  output miss_t                  miss_data,

  output logic                   busy
);

  // one-hot state
  localparam int FREE = 0;
  localparam int WAIT = 1;
  localparam int FILLED = 2;
  localparam int INSTALL = 3;
  localparam int WRITTEN = 4;
  localparam int STATES = 5;

  logic [MSHRS-1:0][STATES-1:0]     state;
  line_t                            line [MSHRS];
  logic [MSHRS-1:0][BANK_BITS-1:0]  bank;
  logic [MSHRS-1:0]                 request;
  logic [MSHRS-1:0][2*WORD_BITS-1:0] buffer;
  logic [BANKS-1:0][MSHRS-1:0]      match;

  logic [MSHRS-1:0]                 matchable;
  logic [MSHRS-1:0]                 idle;
  logic [MSHRS-1:0]                 filled;
  logic [MSHRS-1:0]                 taken;
  logic [BANKS-1:0]                 allocate;
  logic [BANKS-1:0][MSHRS-1:0]      merge;
  logic [BANKS-1:0][MSHRS-1:0]      grant;
  line_t [MSHRS-1:0]                granted_line;
  logic [MSHRS-1:0][BANK_BITS-1:0]  granted_bank;
  logic [BANKS-1:0]                 need;
  logic [BANKS-1:0][BANK_BITS-1:0]  need_rank;
  logic [MSHRS-1:0][MSHR_BITS-1:0]  free_rank;
  logic [MSHRS-1:0]                 send_onehot;
  logic [MSHRS-1:0][1:0]            word_select;
  logic [MSHRS-1:0]                 arrived;
  logic                             install_found;
  logic [MSHR_BITS-1:0]             install_index;
  logic                             send_found;
  logic [MSHR_BITS-1:0]             send_index;

  // status
  for (genvar m = 0; m < MSHRS; m++) begin : g_status
    assign matchable[m] = state[m][WAIT] || state[m][FILLED] || state[m][INSTALL];
    assign idle[m] = state[m][FREE];
    assign filled[m] = state[m][FILLED];
    assign buffer_ready[m] = state[m][FILLED] || state[m][INSTALL] || state[m][WRITTEN];
    assign arrived[m] = fill_valid && fill.mshr == MSHR_BITS'(m) && state[m][WAIT];
  end

  assign free = |idle;
  assign busy = !(&idle);

  // stage 2: address match, against the state at the start of the compare cycle
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int m = 0; m < MSHRS; m++) begin
        match[b][m] <= match_lookup[b] && matchable[m] && bank[m] == BANK_BITS'(b) && line[m] == match_line[b];
      end
    end
  end

  // stage 3: merge, else a free MSHR, else retry
  // The n-th bank that needs an MSHR takes the n-th free one, lowest first, so all banks are served
  // in parallel.
  for (genvar m = 0; m < MSHRS; m++) begin : g_free_rank
    if (m == 0) begin : g_first
      assign free_rank[m] = '0;
    end else begin : g_next
      assign free_rank[m] = free_rank[m-1] + MSHR_BITS'(idle[m-1]);
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_need
    assign merge[b] = match[b];
    assign need[b] = miss[b] && merge[b] == '0;
    if (b == 0) begin : g_first
      assign need_rank[b] = '0;
    end else begin : g_next
      assign need_rank[b] = need_rank[b-1] + BANK_BITS'(need[b-1]);
    end
  end

  always_comb begin
    taken = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int m = 0; m < MSHRS; m++) begin
        grant[b][m] = need[b] && idle[m] && free_rank[m] == MSHR_BITS'(need_rank[b]);
      end
      taken = taken | grant[b];
      allocate[b] = grant[b] != '0;
      assigned[b] = allocate[b] || merge[b] != '0;
      retry[b] = need[b] && !allocate[b];
      assigned_mshr[b] = '0;
      for (int m = 0; m < MSHRS; m++) begin
        if (merge[b][m] || grant[b][m]) begin
          assigned_mshr[b] = assigned_mshr[b] | MSHR_BITS'(m);
        end
      end
    end
  end

  // state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int m = 0; m < MSHRS; m++) begin
        state[m] <= STATES'(1) << FREE;
      end
    end else begin
      for (int m = 0; m < MSHRS; m++) begin
        if (state[m][FREE] && taken[m]) begin
          state[m] <= STATES'(1) << WAIT;
        end
        if (arrived[m]) begin
          state[m] <= STATES'(1) << FILLED;
        end
        if (state[m][FILLED] && install_start && install_mshr == MSHR_BITS'(m)) begin
          state[m] <= STATES'(1) << INSTALL;
        end
        if (state[m][INSTALL] && install_done && install_done_mshr == MSHR_BITS'(m)) begin
          state[m] <= STATES'(1) << WRITTEN;
        end
        if (state[m][WRITTEN] && !waited[m]) begin
          state[m] <= STATES'(1) << FREE;
        end
      end
    end
  end

  // address, error flag and fill buffer
  // A free MSHR takes the address of the bank granted to it, or zero, in every cycle, which keeps
  // the grant off the register enables.
  always_comb begin
    for (int m = 0; m < MSHRS; m++) begin
      granted_line[m] = '0;
      granted_bank[m] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (grant[b][m]) begin
          granted_line[m] = granted_line[m] | miss_line[b];
          granted_bank[m] = granted_bank[m] | BANK_BITS'(b);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MSHRS; m++) begin
      if (idle[m]) begin
        line[m] <= granted_line[m];
        bank[m] <= granted_bank[m];
      end
    end
    for (int m = 0; m < MSHRS; m++) begin
      if (arrived[m]) begin
        buffer[m] <= fill.pixel;
        failed[m] <= fill.error;
      end
    end
  end

  // lowest filled MSHR, registered like the pending table's offers
  das_first_one #(.WIDTH(MSHRS)) u_install (
    .request (filled),
    .found   (install_found),
    .onehot  (),
    .index   (install_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_valid <= 1'b0;
    end else begin
      install_valid <= install_found;
    end
  end

  always_ff @(posedge clk) begin
    install_mshr <= install_index;
  end

  assign install_bank = bank[install_mshr];
  assign install_line = line[install_mshr];

  // data word written in each beat of an install
  // The word is selected in stage 1 as a one-hot register and read in stage 2.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_select <= '0;
    end else begin
      for (int m = 0; m < MSHRS; m++) begin
        for (int h = 0; h < 2; h++) begin
          word_select[m][h] <= install_word_load && install_word_mshr == MSHR_BITS'(m) && install_word_half == 1'(h);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_select != '0) begin
      logic [WORD_BITS-1:0] value;
      value = '0;
      for (int m = 0; m < MSHRS; m++) begin
        for (int h = 0; h < 2; h++) begin
          if (word_select[m][h]) begin
            value = value | buffer[m][WORD_BITS*h +: WORD_BITS];
          end
        end
      end
      install_word <= value;
    end
  end

  // replayed half word
  assign replay_word = buffer[replay_mshr][WORD_BITS*replay_half +: WORD_BITS];

  // miss port: one request a cycle, lowest MSHR first
  das_first_one #(.WIDTH(MSHRS)) u_send (
    .request (request),
    .found   (send_found),
    .onehot  (send_onehot),
    .index   (send_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= '0;
      miss_valid <= 1'b0;
    end else begin
      request <= (request | taken) & ~send_onehot;
      miss_valid <= send_found;
    end
  end

  always_ff @(posedge clk) begin
    if (send_found) begin
      miss_data.mshr <= send_index;
      miss_data.level <= line[send_index].tag[TAG_BITS-1 -: 2];
      miss_data.y <= {line[send_index].tag[11:6], line[send_index].set[5:3], bank[send_index][1]};
      miss_data.x <= {line[send_index].tag[5:0], line[send_index].set[2:0], bank[send_index][0]};
    end
  end

endmodule
