// Register slice as a two-entry FIFO, for an interface whose far side's ready is a port.
// Handshake behaviour is that of das_skid, cycle for cycle: ready, valid and the order of the
// transfers are the same, and ready is decided a cycle ahead with in_open. The data differ: the
// two entries load only on registered conditions, and the output is the entry that the read
// pointer selects. The far side's ready therefore reaches the read pointer and the handshake
// flops alone, never the data registers' load enables. The output data pass one select after
// their flops; the output valid comes straight from a flop.
module das_fifo2 #(
  parameter int WIDTH = 1,
  parameter int RESET_BITS = 0
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_open,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic             empty
);

  // out_valid and full hold the count of entries as in das_skid (one entry: out_valid; two:
  // both), so the next state is das_skid's.
  logic             full;
  logic             full_next;
  logic             out_valid_next;
  logic             ready_next;
  logic             write_pointer;
  logic             read_pointer;
  logic [WIDTH-1:0] entry_0;
  logic [WIDTH-1:0] entry_1;

  das_slice_control u_control (
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .full           (full),
    .full_next      (full_next),
    .out_valid_next (out_valid_next),
    .ready_next     (ready_next)
  );

  // handshake state and pointers
  // A transfer in moves the write pointer, a transfer out the read pointer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      out_valid <= 1'b0;
      full <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      in_ready <= ready_next & in_open;
      out_valid <= out_valid_next;
      full <= full_next;
      if (in_valid & in_ready) begin
        write_pointer <= !write_pointer;
      end
      if (out_valid & out_ready) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // entries
  // Ready is high only while at most one entry is full, so the entry under the write pointer is
  // free then. It loads on every cycle with ready high, valid or not, so that neither the input
  // valid nor the far side's ready reaches a load enable.
  logic load_0;
  logic load_1;
  assign load_0 = in_ready & !write_pointer;
  assign load_1 = in_ready & write_pointer;

  // Bits below RESET_BITS are cleared in reset in both entries, for outputs that must not be
  // unknown (TLAST).
  if (RESET_BITS > 0) begin : g_reset_bits
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_0[RESET_BITS-1:0] <= '0;
        entry_1[RESET_BITS-1:0] <= '0;
      end else begin
        if (load_0) begin
          entry_0[RESET_BITS-1:0] <= in_data[RESET_BITS-1:0];
        end
        if (load_1) begin
          entry_1[RESET_BITS-1:0] <= in_data[RESET_BITS-1:0];
        end
      end
    end
  end

  if (RESET_BITS < WIDTH) begin : g_plain_bits
    always_ff @(posedge clk) begin
      if (load_0) begin
        entry_0[WIDTH-1:RESET_BITS] <= in_data[WIDTH-1:RESET_BITS];
      end
      if (load_1) begin
        entry_1[WIDTH-1:RESET_BITS] <= in_data[WIDTH-1:RESET_BITS];
      end
    end
  end

  assign out_data = read_pointer ? entry_1 : entry_0;
  assign empty = !out_valid & !full;

endmodule
