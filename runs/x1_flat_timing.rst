Run X1: flat timing of both levels, final netlists of runs C2 and P9
======================================================================

What was run
------------

``make flat-timing`` at commit 0c94ae9 on the partition's final netlist and parasitics (run C2, the netlist that sign-off runs F4 and F7 passed) and the top's final netlist and parasitics (run P9). ``scripts/flat_timing.tcl`` links both netlists in OpenSTA, reads the top's SPEF for the top and the partition's SPEF for each of the eight copies with ``read_spef -path``, and reads the top's SDC in ``func`` with the clocks propagated, one corner a session. The partitions' timing views play no part. The script fails if a loaded net has no parasitics; the 4,725 drivers that the annotation report lists drive no loaded net. The slow and fast corners were run again with the script of commit b7bbe26, which also writes every failing endpoint to ``flat_timing_CORNER_violations.rpt``; their summary lines did not change.

Results
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup endpoints over
     - Hold WNS
     - Hold endpoints over
   * - slow (SS)
     - -156.2 ps
     - 392
     - +12.5 ps
     - 0
   * - typical (TT)
     - +75.6 ps
     - 0
     - +14.0 ps
     - 0
   * - fast (FF)
     - +134.0 ps
     - 0
     - -16.7 ps
     - 82

The tool's summary lines::

  flat_timing: slow corner, setup WNS -156.2 ps, hold WNS 12.5 ps, 392 setup and 0 hold endpoints over
  flat_timing: typical corner, setup WNS 75.6 ps, hold WNS 14.0 ps, 0 setup and 0 hold endpoints over
  flat_timing: fast corner, setup WNS 134.0 ps, hold WNS -16.7 ps, 0 setup and 82 hold endpoints over

Setup at the slow corner, failing endpoints by kind:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
   * - ``u_response_slice`` entries (``out_data``, ``spare_data``, valid, ready)
     - 247
   * - ``u_read_slice`` entries
     - 77
   * - ``u_stream_slice.out_data``
     - 31
   * - ``u_result_slice``'s read pointer and full flag
     - 2
   * - scan inputs of the partitions' first chain flops, from ``head_scan_in``
     - 31
   * - ``head_scan_out``
     - 4

The worst path, -156.2 ps, runs from ``head_scan_in[18]`` over 365 ps of the top's wire and its buffers to ``u_head_4/scan_in[2]`` and through six of the partition's hold buffers to ``u_head_4/u_admission/stage[105]``'s scan input. The worst slice path misses by 54.0 ps.

Hold at the fast corner, failing endpoints by kind: 50 ``smp_data_edge``, 28 ``fill_data_edge``, 2 ``reset_edge`` and 2 ``res_credit_edge`` registers, all edge registers of the partitions (56 in ``u_head_3``, 23 in ``u_head_2``, 3 in ``u_head_0``). The worst, ``u_fanout/smp_data[187]`` to ``u_head_3/smp_data_edge[46]``, misses by 16.7 ps.

Against sign-off with the partitions' views
--------------------------------------------

Sign-off run F6 timed the same top with the partitions' Liberty views.

* Hold at the partitions' inputs is 29 to 31 ps worse flat: ``u_head_3/smp_data[46]`` +14.2 ps in F6 and -16.7 ps flat, ``u_head_2/rst_n`` +14.2 and -14.8 ps, ``u_head_3/fill_data[26]`` +14.3 and -15.3 ps. Part of the difference is that a view holds each input's hold check as one number, which the top's derates on cell and net delays (``scripts/derate.tcl``) do not reach, while flat timing derates the clock and data paths inside the partition as well: 5% of the partition's clock path and of its data path from the pin comes to about 17 ps at the fast corner (260 ps and 75 ps on the worst path). The rest is not explained. The spine's paths into the partitions keep 190 ps of setup slack or more at SS in F6.
* The AXI slices miss by up to 54.0 ps flat against 15.4 ps in F6. The ports' delays count from the mean clock arrival at the registers (the SDC's ``at_mean_arrival``), which flat timing takes over the flat netlist; the port figures of the two analyses are therefore not measured from the same reference, and sign-off's are the ones the port budgets are judged by.
* The scan feedthroughs miss in both.

What followed
-------------

* The top's clock-tree stage now repairs hold with 30 ps more at the partitions' clock pins (commit 98c3a27), for the first finding.
* The partitions' chains pass the top through an AND with ``scan_en`` (commit 71a606d), so the scan feedthroughs have no path in func.
* Both are in run P12.
