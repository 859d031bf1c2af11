// Register slice: a two-entry skid buffer with registered ready, valid and data.
// The output register takes the spare entry first and the input otherwise, whenever it is empty
// or taken. The spare entry fills when the output stalls while ready is high, and ready stays low
// while it is full, so one transfer passes every cycle while the output is ready. in_open decides
// ready a cycle ahead, for a port that must refuse transfers. Input valid and data reach only
// flop D inputs, never a load or clock-gate enable.
module das_skid #(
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

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             out_load;
  logic             spare_load;
  logic             spare_valid_next;
  logic             out_valid_next;
  logic             ready_next;

  assign out_load = out_ready | !out_valid;
  assign spare_load = in_ready & out_valid & !out_ready;

  das_slice_control u_control (
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .full           (spare_valid),
    .full_next      (spare_valid_next),
    .out_valid_next (out_valid_next),
    .ready_next     (ready_next)
  );

  // handshake state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      in_ready <= ready_next & in_open;
      out_valid <= out_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  // We load the spare entry on every stalled cycle with ready high, valid or not, so that the
  // port's valid stays off its clock-gate enable.
  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare_data <= in_data;
    end
  end

  // output register
  // Bits below RESET_BITS are cleared in reset, for outputs that must not be unknown (TLAST).
  if (RESET_BITS > 0) begin : g_reset_bits
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_data[RESET_BITS-1:0] <= '0;
      end else if (out_load) begin
        out_data[RESET_BITS-1:0] <= spare_valid ? spare_data[RESET_BITS-1:0] : in_data[RESET_BITS-1:0];
      end
    end
  end

  if (RESET_BITS < WIDTH) begin : g_plain_bits
    always_ff @(posedge clk) begin
      if (out_load) begin
        out_data[WIDTH-1:RESET_BITS] <= spare_valid ? spare_data[WIDTH-1:RESET_BITS] : in_data[WIDTH-1:RESET_BITS];
      end
    end
  end

  assign empty = !out_valid & !spare_valid;

endmodule
