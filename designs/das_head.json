{
  "top": "das_head",
  "files": [
    "rtl/das_pkg.sv",
    "rtl/das_head_pkg.sv",
    "rtl/das_clock_gate.sv",
    "rtl/das_data_ram.sv",
    "rtl/das_tag_ram.sv",
    "rtl/das_prefix_adder.sv",
    "rtl/das_first_one.sv",
    "rtl/das_lane.sv",
    "rtl/das_corner_weight.sv",
    "rtl/das_input_queue.sv",
    "rtl/das_admission.sv",
    "rtl/das_pending_table.sv",
    "rtl/das_mshr_file.sv",
    "rtl/das_bank.sv",
    "rtl/das_reorder.sv",
    "rtl/das_head.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mezdra_das_tb",
    "files": [
      "rtl/das_sync.sv",
      "rtl/das_reset_sync.sv",
      "rtl/das_compressor_4to2.sv",
      "rtl/das_compressor_row.sv",
      "rtl/das_slice_control.sv",
      "rtl/das_skid.sv",
      "rtl/das_fifo2.sv",
      "rtl/das_sample_in.sv",
      "rtl/das_addr_gen.sv",
      "rtl/das_fanout.sv",
      "rtl/das_miss_arb.sv",
      "rtl/das_fill_route.sv",
      "rtl/das_collect.sv",
      "rtl/das_ahb_regs.sv",
      "rtl/das_cfg_cdc.sv",
      "rtl/das_core_ctrl.sv",
      "rtl/mezdra_das.sv",
      "tb/das_tb_pkg.sv",
      "tb/das_tb_ahb_master.sv",
      "tb/das_tb_ahb_memory.sv",
      "tb/das_tb_axi_checker.sv",
      "tb/das_tb_axi_slave.sv",
      "tb/das_tb_scoreboard.sv",
      "tb/das_tb_stream_checker.sv",
      "tb/das_tb_watchdog.sv",
      "tb/mezdra_das_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=thrash",
      "+test=backpressure",
      "+test=apply",
      "+test=errors",
      "+test=tlast",
      "+test=weights",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets +seed=7 +verilator+rand+reset+2",
      "+test=sleep",
      "+test=random +seed=3"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_head_0"
  },
  "spec": "doc/specification.rst",
  "model": "model/das_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/das_head/config.mk",
    "sdc": [
      "flow/sdc/das_head.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}