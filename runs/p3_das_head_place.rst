P3: partition placed at eight and four lanes
============================================

The partition was placed from commit 0df7cb1, which registers the pending table's per-entry ready vectors (the fix that run P2 called for) and moves several other decisions of the partition onto flops. It was then placed again at four lanes (see run S3), with the same flow. Slack is at the slow corner with ideal clocks, the ageing derate and 27 ps of setup uncertainty, in func with ``scan_en`` at 0. From ``logs/3_place.log`` and ``logs/check_floorplan.log``:

.. list-table::
   :header-rows: 1

   * - Lanes
     - WNS (ps)
     - TNS (ps)
     - Cells after placement
     - SLVT
     - Area (um2)
     - Starting utilization
   * - 8
     - +12.1
     - 0
     - 44,081
     - 399 (0.9%)
     - 9,434
     - 52.9%
   * - 4
     - -26.9
     - -407.6
     - 38,911
     - 396 (1.0%)
     - 8,727
     - 52.7%

Both meet the placement target of -45 ps. At eight lanes the worst path is the corner-weight multiply (``u_corner_weight/stage1_weight_y`` to ``corner_weight``), 841.8 ps of 858.5 ps allowed. At four lanes each bank word is fed to the lanes in two halves, and the worst path runs from the beat number of stage 5 through the byte select into the first compressor level of the lanes::

    stage5[138]$_DFF_P_/QN                          78.38
    place19881/Y          (BUFx5, fanout 21)      160.25
    g_lane[2].u_lane/wire20685..20683 (3 wire buffers)
    g_lane[2].u_lane/stage1_rows[59]/D            885.35   slack -26.87

The beat number drives the byte select of all four banks and four lanes (128 mux selects) from one flop. A copy of the select registered in each bank would take its buffer tree off the path. That change was not made in this pass, because the repair after the clock tree normally recovers 30 ps of this kind. The floorplan check passes (``Floorplan and scan targets met``, four chains of 1,584 to 1,587 flops at eight lanes and of 1,506 to 1,509 at four, all on ``core_clk``). Counting the cells with ``3_place.odb`` loaded gave the cell and SLVT figures. Hold and routing were not judged at this stage.
