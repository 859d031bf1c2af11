// Next state of a two-entry register slice's handshake
module das_slice_control (
  input  logic in_valid,
  input  logic in_ready,
  input  logic out_valid,
  input  logic out_ready,
  input  logic full,

  output logic full_next,
  output logic out_valid_next,
  output logic ready_next
);

  // Either handshake input can be a port, so the next state is written as two levels of selects
  // on them and nothing else follows but the open term of ready. Ready is low while both entries
  // are full, so a take and a full slice never meet.
  always_comb begin
    if (out_ready) begin
      full_next = 1'b0;
      out_valid_next = in_valid ? (full | in_ready) : full;
      ready_next = 1'b1;
    end else begin
      full_next = in_valid ? ((full | in_ready) & out_valid) : (full & out_valid);
      out_valid_next = in_valid ? (out_valid | full | in_ready) : (out_valid | full);
      ready_next = in_valid ? !((full | in_ready) & out_valid) : !(full & out_valid);
    end
  end

endmodule
