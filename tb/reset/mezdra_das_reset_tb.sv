// Four-state reset check of mezdra_das at its ports
`timescale 1ns/1ps

module mezdra_das_reset_tb;

  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  FABRIC_RESET_CYCLES = 8;
  localparam real CORE_PERIOD = 0.909;
  localparam real FABRIC_PERIOD = 2.5;
  localparam int  CHECK_CYCLES = 64;
  localparam int  CONTROLS = 9;

  // clocks
  // The first edges are offset so that neither reset pin is released near an edge of either clock.
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  initial begin
    #0.2;
    forever begin
      core_clk = 1'b1;
      #0.454;
      core_clk = 1'b0;
      #0.455;
    end
  end

  initial begin
    #1.1;
    forever begin
      fabric_clk = 1'b1;
      #1.25;
      fabric_clk = 1'b0;
      #1.25;
    end
  end

  // idle inputs
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic [383:0] s_axis_tdata = '0;
  logic [31:0]  s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         m_axis_tready = 1'b1;
  logic         m_axi_arready = 1'b1;
  logic         m_axi_rvalid = 1'b0;
  logic [127:0] m_axi_rdata = '0;
  logic [4:0]   m_axi_rid = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [31:0]  head_scan_in = '0;

  // outputs
  logic         s_axis_tready;
  logic         m_axis_tvalid;
  logic [255:0] m_axis_tdata;
  logic [2:0]   m_axis_tid;
  logic         m_axis_tlast;
  logic         m_axi_arvalid;
  logic [31:0]  m_axi_araddr;
  logic [4:0]   m_axi_arid;
  logic         m_axi_rready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [3:0]   scan_out;
  logic [31:0]  head_scan_out;

  mezdra_das dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arid    (m_axi_arid),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .head_scan_in  (head_scan_in),
    .head_scan_out (head_scan_out)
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

  // Payloads, IDs and read data are left out because they may be unknown while their valid is low.
  task automatic sample();
    unknown_now = 0;
    check(0, "s_axis_tready", s_axis_tready);
    check(1, "m_axis_tvalid", m_axis_tvalid);
    check(2, "m_axis_tlast", m_axis_tlast);
    check(3, "m_axi_arvalid", m_axi_arvalid);
    check(4, "m_axi_rready", m_axi_rready);
    check(5, "ahb_hreadyout", ahb_hreadyout);
    check(6, "ahb_hresp", ahb_hresp);
    check(7, "scan_out", scan_out);
    check(8, "head_scan_out", head_scan_out);
    samples++;
  endtask

  // Each domain's outputs are stable by the falling edge of its clock, so both are sampled.
  always @(negedge core_clk)
    if (checking)
      sample();

  always @(negedge fabric_clk)
    if (checking)
      sample();

  // reset pins, asynchronous to both clocks
  int core_low_edges = 0;
  int fabric_low_edges = 0;

  always @(posedge core_clk)
    if (!core_rst_n)
      core_low_edges++;

  always @(posedge fabric_clk)
    if (!fabric_rst_n)
      fabric_low_edges++;

  initial begin
    #(CORE_RESET_CYCLES * CORE_PERIOD);
    phase = "end_of_reset";
    sample();
    core_rst_n = 1'b1;
    $display("RESET core_rst_n low_edges=%0d released=%0.3f", core_low_edges, $realtime);
    if (core_low_edges < CORE_RESET_CYCLES)
      $display("ERROR core_rst_n was low for fewer than %0d core_clk edges", CORE_RESET_CYCLES);
  end

  initial begin
    #(FABRIC_RESET_CYCLES * FABRIC_PERIOD);
    fabric_rst_n = 1'b1;
    $display("RESET fabric_rst_n low_edges=%0d released=%0.3f", fabric_low_edges, $realtime);
    if (fabric_low_edges < FABRIC_RESET_CYCLES)
      $display("ERROR fabric_rst_n was low for fewer than %0d fabric_clk edges", FABRIC_RESET_CYCLES);
  end

  initial begin
    for (int i = 0; i < CONTROLS; i++)
      unknown_count[i] = 0;

    // port classes
    sample();
    samples = 0;
    for (int i = 0; i < CONTROLS; i++)
      $display("CONTROL %s", names[i]);
    $display("DATA m_axis_tdata");
    $display("DATA m_axis_tid");
    $display("DATA m_axi_araddr");
    $display("DATA m_axi_arid");
    $display("DATA ahb_hrdata");

    // every flop starts unknown
    #0.1;
    sample();
    samples = 0;
    $display("START unknown=%0d time=%0.3f", unknown_now, $realtime);

    // The window opens when both pins are high.
    wait (core_rst_n && fabric_rst_n);
    phase = "after_reset";
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    checking = 1'b0;

    for (int i = 0; i < CONTROLS; i++)
      if (unknown_count[i] != 0)
        $display("SUMMARY %s unknown_samples=%0d first=%0.3f last=%0.3f",
                 names[i], unknown_count[i], first_unknown[i], last_unknown[i]);
    $display("DATA_END m_axis_tdata %0s", (^m_axis_tdata === 1'bx) ? "unknown" : "known");
    $display("DATA_END m_axis_tid %0s", (^m_axis_tid === 1'bx) ? "unknown" : "known");
    $display("DATA_END m_axi_araddr %0s", (^m_axi_araddr === 1'bx) ? "unknown" : "known");
    $display("DATA_END m_axi_arid %0s", (^m_axi_arid === 1'bx) ? "unknown" : "known");
    $display("DATA_END ahb_hrdata %0s", (^ahb_hrdata === 1'bx) ? "unknown" : "known");
    $display("SAMPLES %0d until=%0.3f", samples, $realtime);
    $display("DONE");
    $finish;
  end

endmodule
