// Scan shift through every chain of a gate-level netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS = 4;
  localparam time HALF_PERIOD = 5ns;

  // The marker breaks the four-cycle period of 0011. Without it an offset of four cycles, or an
  // inversion together with an offset of two, would still match.
  localparam int MARKER = 41;
  localparam int TAIL = 96;

  logic              core_clk = 1'b0;
  logic              fabric_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int    length [CHAINS];
  int    inversions [CHAINS];
  string clock_name [CHAINS];
  int    failures = 0;

  // Design under test
  // Resets stay released. No flop has an asynchronous clear, so a reset reaches only D pins,
  // which shift mode does not select. Functional inputs are left open (z), so a chain that
  // depends on one of them fails.
`ifdef LEVEL_MEZDRA_DAS
  mezdra_das dut (
    .core_clk     (core_clk),
    .fabric_clk   (fabric_clk),
    .core_rst_n   (1'b1),
    .fabric_rst_n (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  das_head dut (
    .core_clk (core_clk),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  function automatic logic pattern(int index);
    return (index % 4 >= 2) ^ (index == MARKER);
  endfunction

  // Flush of one clock domain
  // Only that domain's clock runs, so a chain that strays into another domain fails. scan_out is
  // sampled and scan_in driven in the low phase, before each rising edge.
  task automatic flush(input string clock);
    logic [CHAINS-1:0] member;
    int cycles;
    int first_data [CHAINS];
    int mismatches [CHAINS];
    int unknown [CHAINS];
    logic expected;
    string polarity;
    string arrival;
    string verdict;

    member = '0;
    cycles = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (clock_name[k] == clock) begin
        member[k] = 1'b1;
        cycles = length[k] + TAIL > cycles ? length[k] + TAIL : cycles;
        first_data[k] = -1;
        mismatches[k] = 0;
        unknown[k] = 0;
      end
    end
    if (member == '0) begin
      return;
    end

    for (int cycle = 0; cycle <= cycles; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (member[k]) begin
          if (first_data[k] < 0 && !$isunknown(scan_out[k])) begin
            first_data[k] = cycle;
          end
          if (cycle >= length[k]) begin
            expected = pattern(cycle - length[k]) ^ inversions[k][0];
            if ($isunknown(scan_out[k])) begin
              unknown[k]++;
            end else if (scan_out[k] !== expected) begin
              mismatches[k]++;
            end
          end
          scan_in[k] = pattern(cycle);
        end
      end
      #HALF_PERIOD;
      if (clock == "core_clk") begin
        core_clk = 1'b1;
      end else begin
        fabric_clk = 1'b1;
      end
      #HALF_PERIOD;
      core_clk = 1'b0;
      fabric_clk = 1'b0;
    end

    for (int k = 0; k < CHAINS; k++) begin
      if (member[k]) begin
        polarity = inversions[k][0] ? "inverted" : "not inverted";
        arrival = "never";
        if (first_data[k] >= 0) begin
          arrival = $sformatf("at cycle %0d", first_data[k]);
        end
        if (first_data[k] == length[k] && mismatches[k] == 0 && unknown[k] == 0) begin
          verdict = "pass";
        end else begin
          verdict = "FAIL";
        end
        $display("chain %0d on %s: length %0d, %s, first data %s, %0d mismatches, %0d unknown: %s",
          k, clock, length[k], polarity, arrival, mismatches[k], unknown[k], verdict);
        if (verdict != "pass") begin
          failures++;
        end
      end
    end
  endtask

  // Chains as traced from the netlist
  // Icarus reads a plusarg only into a plain variable, not into an array element.
  initial begin
    int    value;
    string text;

    for (int k = 0; k < CHAINS; k++) begin
      length[k] = 0;
      inversions[k] = 0;
      clock_name[k] = "none";
      if ($value$plusargs($sformatf("length%0d=%%d", k), value)) begin
        length[k] = value;
      end else begin
        $display("chain %0d: no length given: FAIL", k);
        failures++;
      end
      if ($value$plusargs($sformatf("inversions%0d=%%d", k), value)) begin
        inversions[k] = value;
      end else begin
        $display("chain %0d: no inversion count given: FAIL", k);
        failures++;
      end
      if ($value$plusargs($sformatf("clock%0d=%%s", k), text)) begin
        clock_name[k] = text;
      end
    end

    flush("core_clk");
    flush("fabric_clk");

    for (int k = 0; k < CHAINS; k++) begin
      if (clock_name[k] != "core_clk" && clock_name[k] != "fabric_clk") begin
        $display("chain %0d: clock '%s' is not a clock port: FAIL", k, clock_name[k]);
        failures++;
      end
    end
    $display("scan shift %s", failures == 0 ? "pass" : "FAIL");
    $finish;
  end

endmodule
