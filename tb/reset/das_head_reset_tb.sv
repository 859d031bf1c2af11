// Four-state reset check of das_head at its own ports
`timescale 1ns/1ps

module das_head_reset_tb;

  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 64;
  localparam int CONTROLS = 6;

  // clock
  logic core_clk = 1'b0;

  initial begin
    #0.2;
    forever begin
      core_clk = 1'b1;
      #0.454;
      core_clk = 1'b0;
      #0.455;
    end
  end

  // idle inputs
  logic         rst_n = 1'b0;
  logic         smp_valid = 1'b0;
  logic [46:0]  smp_data = '0;
  logic         fill_valid = 1'b0;
  logic [130:0] fill_data = '0;
  logic         res_credit = 1'b0;
  logic         ctl_flush = 1'b0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;

  // outputs
  logic         smp_credit;
  logic         miss_valid;
  logic [23:0]  miss_data;
  logic         res_valid;
  logic [255:0] res_data;
  logic         stat_idle;
  logic         stat_hit;
  logic [3:0]   scan_out;

  das_head dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .smp_credit (smp_credit),
    .miss_valid (miss_valid),
    .miss_data  (miss_data),
    .fill_valid (fill_valid),
    .fill_data  (fill_data),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_credit (res_credit),
    .ctl_flush  (ctl_flush),
    .stat_idle  (stat_idle),
    .stat_hit   (stat_hit),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // record of unknown samples
  string    names [CONTROLS];
  int       unknown_count [CONTROLS];
  realtime  first_unknown [CONTROLS];
  realtime  last_unknown [CONTROLS];
  int       samples = 0;
  int       unknown_now = 0;
  bit       checking = 1'b0;
  string    phase = "start";

  task automatic check(input int index, input string name, input logic [31:0] value);
    names[index] = name;
    if (^value === 1'bx) begin
      unknown_now++;
      if (phase != "start") begin
        if (unknown_count[index] == 0)
          $display("UNKNOWN %s value=%0b time=%0.3f phase=%s", name, value, $realtime, phase);
        if (unknown_count[index] == 0)
          first_unknown[index] = $realtime;
        unknown_count[index]++;
        last_unknown[index] = $realtime;
      end
    end
  endtask

  // Payloads are left out because they may be unknown while their valid is low.
  task automatic sample();
    unknown_now = 0;
    check(0, "smp_credit", smp_credit);
    check(1, "miss_valid", miss_valid);
    check(2, "res_valid", res_valid);
    check(3, "stat_idle", stat_idle);
    check(4, "stat_hit", stat_hit);
    check(5, "scan_out", scan_out);
    samples++;
  endtask

  always @(negedge core_clk)
    if (checking)
      sample();

  initial begin
    for (int i = 0; i < CONTROLS; i++)
      unknown_count[i] = 0;

    // port classes
    sample();
    samples = 0;
    for (int i = 0; i < CONTROLS; i++)
      $display("CONTROL %s", names[i]);
    $display("DATA miss_data");
    $display("DATA res_data");

    // every flop starts unknown
    #0.1;
    sample();
    samples = 0;
    $display("START unknown=%0d time=%0.3f", unknown_now, $realtime);

    // rst_n comes from a spine flop, so it changes just after an edge
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.1;
    phase = "end_of_reset";
    sample();
    $display("RESET rst_n low_edges=%0d released=%0.3f", RESET_CYCLES, $realtime);
    rst_n = 1'b1;

    phase = "after_reset";
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    checking = 1'b0;

    for (int i = 0; i < CONTROLS; i++)
      if (unknown_count[i] != 0)
        $display("SUMMARY %s unknown_samples=%0d first=%0.3f last=%0.3f",
                 names[i], unknown_count[i], first_unknown[i], last_unknown[i]);
    $display("DATA_END miss_data %0s", (^miss_data === 1'bx) ? "unknown" : "known");
    $display("DATA_END res_data %0s", (^res_data === 1'bx) ? "unknown" : "known");
    $display("SAMPLES %0d until=%0.3f", samples, $realtime);
    $display("DONE");
    $finish;
  end

endmodule
