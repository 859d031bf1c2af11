// Eight-point input queue behind the partition's input register; an empty queue passes a point straight through
module das_input_queue
  import das_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  smp_t in_point,
  input  logic take,
  output logic head_valid,
  output smp_t head_point,
  output logic busy
);

  localparam int DEPTH = SMP_CREDITS;
  localparam int INDEX_BITS = $clog2(DEPTH);

  // The pointers carry a wrap bit, so the queue is empty when they are equal. The oldest point is
  // also held in a head register, so admission does not wait for the storage read.
  smp_t                  storage [DEPTH];
  smp_t                  head;
  logic [INDEX_BITS:0]   next_read;
  logic [INDEX_BITS:0]   read_pointer;
  logic [INDEX_BITS:0]   write_pointer;
  logic                  empty;
  logic                  push;
  logic                  pop;

  assign empty = read_pointer == write_pointer;
  assign head_valid = !empty || in_valid;
  assign head_point = empty ? in_point : head;
  assign next_read = read_pointer + 1'b1;
  assign busy = !empty;

  // a point taken from the input register never enters the queue
  assign push = in_valid && !(empty && take);
  assign pop = take && !empty;

  // storage
  // A point taken straight from the input register is written too, into the free place at the
  // tail, which keeps the admission decision off the storage enables.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      storage[write_pointer[INDEX_BITS-1:0]] <= in_point;
    end
  end

  // head register
  // After a pop the next point comes from storage, or from the input register when it is written
  // into the place that becomes the head in the same cycle.
  always_ff @(posedge clk) begin
    if (pop) begin
      if (push && write_pointer == next_read) begin
        head <= in_point;
      end else begin
        head <= storage[next_read[INDEX_BITS-1:0]];
      end
    end else if (empty && push) begin
      head <= in_point;
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

endmodule
