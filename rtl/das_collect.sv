// Result collection along the spine, west to east, into the result stream.
// Each head has a two-entry buffer at its column, one entry per result credit. The chain has one
// stage per column, and the stage of the east column is the result stream's output register. In
// every query, stage c first passes the 2c results of the heads west of it and then inserts those
// of heads 2c and 2c + 1, so results leave in query order, heads 0 to 7. The ready between stages
// is registered, so a stage moves one result every two cycles.
module das_collect
  import das_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // partitions
  input  logic [HEADS-1:0]              res_valid,
  input  logic [HEADS-1:0][RES_DATA_BITS-1:0] res_data,
  output logic [HEADS-1:0]              res_credit,

  // AXI4-Stream master
  output logic                          m_axis_tvalid,
  input  logic                          m_axis_tready,
  output logic [RES_DATA_BITS-1:0]      m_axis_tdata,
  output logic [2:0]                    m_axis_tid,
  output logic                          m_axis_tlast,

  output logic                          empty
);

  localparam int COLUMNS = HEADS / 2;
  localparam int HEAD_BITS = $clog2(HEADS);

  // head buffers
  logic [HEADS-1:0][1:0][RES_DATA_BITS-1:0] slot;
  logic [HEADS-1:0]                         write_pointer;
  logic [HEADS-1:0]                         read_pointer;
  logic [HEADS-1:0][1:0]                    buffer_count;
  logic [HEADS-1:0]                         buffer_ready;
  logic [HEADS-1:0]                         buffer_pop;

  // chain
  logic [COLUMNS-1:0]                       chain_valid;
  logic [COLUMNS-1:0][HEAD_BITS-1:0]        chain_head;
  logic [COLUMNS-1:0][RES_DATA_BITS-1:0]    chain_data;
  logic [COLUMNS-1:0]                       chain_ready;
  logic [COLUMNS-1:0]                       chain_send;
  logic                                     last;

  for (genvar h = 0; h < HEADS; h++) begin : g_buffer
    always_ff @(posedge clk) begin
      if (res_valid[h]) begin
        slot[h][write_pointer[h]] <= res_data[h];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[h] <= 1'b0;
        read_pointer[h] <= 1'b0;
        buffer_count[h] <= '0;
        res_credit[h] <= 1'b0;
      end else begin
        write_pointer[h] <= write_pointer[h] ^ res_valid[h];
        read_pointer[h] <= read_pointer[h] ^ buffer_pop[h];
        buffer_count[h] <= buffer_count[h] + 2'(res_valid[h]) - 2'(buffer_pop[h]);
        res_credit[h] <= buffer_pop[h];
      end
    end

    assign buffer_ready[h] = (buffer_count[h] != '0);
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_stage
    localparam int PASSES = 2 * c;
    localparam int EVEN = 2 * c;
    localparam int ODD = 2 * c + 1;
    localparam int COUNT_BITS = $clog2(PASSES + 2);

    logic                     west_valid;
    logic [HEAD_BITS-1:0]     west_head;
    logic [RES_DATA_BITS-1:0] west_data;
    logic                     east_ready;
    logic [COUNT_BITS-1:0]    passed;
    logic [COUNT_BITS-1:0]    passed_next;
    logic                     odd;
    logic                     inserting;
    logic                     free;
    logic                     take_west;
    logic                     insert_even;
    logic                     insert_odd;
    logic                     valid_next;
    logic [RES_DATA_BITS-1:0] data_next;

    if (c == 0) begin : g_west_end
      assign west_valid = 1'b0;
      assign west_head = '0;
      assign west_data = '0;
    end else begin : g_west
      assign west_valid = chain_valid[c-1];
      assign west_head = chain_head[c-1];
      assign west_data = chain_data[c-1];
    end

    if (c == COLUMNS - 1) begin : g_east_end
      assign east_ready = m_axis_tready;
    end else begin : g_east
      assign east_ready = chain_ready[c+1];
    end

    assign chain_send[c] = chain_valid[c] & east_ready;
    assign free = !chain_valid[c] | chain_send[c];
    assign inserting = (passed == COUNT_BITS'(PASSES));
    assign take_west = west_valid & chain_ready[c];
    assign insert_even = inserting & !odd & free & buffer_ready[EVEN];
    assign insert_odd = inserting & odd & free & buffer_ready[ODD];
    assign buffer_pop[EVEN] = insert_even;
    assign buffer_pop[ODD] = insert_odd;

    always_comb begin
      passed_next = passed;
      if (take_west) begin
        passed_next = passed + 1'b1;
      end else if (insert_odd) begin
        passed_next = '0;
      end
    end

    assign valid_next = take_west | insert_even | insert_odd | (chain_valid[c] & !chain_send[c]);

    // At most one source is selected, so the stage input is a plain AND-OR of the five.
    assign data_next = ({RES_DATA_BITS{take_west}} & west_data)
                     | ({RES_DATA_BITS{insert_even & !read_pointer[EVEN]}} & slot[EVEN][0])
                     | ({RES_DATA_BITS{insert_even & read_pointer[EVEN]}} & slot[EVEN][1])
                     | ({RES_DATA_BITS{insert_odd & !read_pointer[ODD]}} & slot[ODD][0])
                     | ({RES_DATA_BITS{insert_odd & read_pointer[ODD]}} & slot[ODD][1]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        chain_valid[c] <= 1'b0;
        chain_ready[c] <= 1'b0;
        passed <= '0;
        odd <= 1'b0;
      end else begin
        chain_valid[c] <= valid_next;
        chain_ready[c] <= (passed_next != COUNT_BITS'(PASSES)) & !valid_next;
        passed <= passed_next;
        odd <= odd ^ (insert_even | insert_odd);
      end
    end

    always_ff @(posedge clk) begin
      if (take_west | insert_even | insert_odd) begin
        chain_data[c] <= data_next;
      end
    end

    always_ff @(posedge clk) begin
      if (take_west) begin
        chain_head[c] <= west_head;
      end else if (insert_even) begin
        chain_head[c] <= HEAD_BITS'(EVEN);
      end else if (insert_odd) begin
        chain_head[c] <= HEAD_BITS'(ODD);
      end
    end

    if (c == COLUMNS - 1) begin : g_last
      // TLAST has a reset of its own, so the port shows no unknown level before the first result.
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          last <= 1'b0;
        end else if (take_west | insert_even | insert_odd) begin
          last <= insert_odd;
        end
      end
    end
  end

  // The east stage drives the result stream. Its ready toward stage 2 is registered, and it
  // inserts its own heads only when the stream takes or is empty.
  assign m_axis_tvalid = chain_valid[COLUMNS-1];
  assign m_axis_tdata = chain_data[COLUMNS-1];
  assign m_axis_tid = chain_head[COLUMNS-1];
  assign m_axis_tlast = last;

  assign empty = !(|buffer_ready) & !(|chain_valid);

endmodule
