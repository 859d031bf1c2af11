P4: first placements of the top
===============================

The top was placed with the partition's abstract and timing views taken from the placed partition (run P3). Slack is at the slow corner with ideal clocks, the ageing derate and 27 ps of setup uncertainty, in func with ``scan_en`` at 0.

First attempt
-------------

The first attempt used the eight-lane partition views. Placement ended at WNS -704.6 ps, TNS -3,907.8 ps, and the worst endpoints were scan paths, not functional ones::

    u_cfg_cdc/status_miss_count[10]$_SDFFE_PN0P_/SI   9899.00  10603.63  -704.63
    scan_out[3] (output)                            902065.00 902740.62  -675.62
    scan_out[2] (output)                               337.00    488.90  -151.90
    u_head_7/scan_in[0] (das_head)                     788.14    926.04  -137.91

The scan stitching had put the ``fabric_clk`` flops on chain 3, whose ports the SDC timed against ``core_clk``, so the tool compared the two asynchronous clocks over an expanded period. The SI setup check of the ASAP7 scan flop has an arc that no ``when`` condition covers, so scan paths are also timed in func. The functional paths were at -46 ps. Two changes followed: the stitching now sorts clock domains by name, so the last chain always holds the ``fabric_clk`` flops, and the SDC times ``scan_in[3]`` and ``scan_out[3]`` against ``fabric_clk``. The top's scan ports get 300 ps outside in func instead of 545 ps, because the wire from the north pins to the far row of partitions does not fit in the rest of the period.

Second attempt
--------------

With four-lane views and the scan constraints fixed, ``logs/3_place.log`` gave::

    worst slack max -117.1
    tns max -4069.2
    Design area 119419 um^2 86% utilization.

The top then holds 54,045 cells, of which 778 are SLVT (1.4%). The channels are 11.88 to 11.93 um wide and the spine 40.2 um high. Every one of the twenty worst endpoints lies in the address generator. The worst path runs from ``u_addr_gen/stage2_select[6]`` to ``u_addr_gen/g_corner[1].y0[12]`` and spends about 200 ps in eight wire buffers (``wire50396`` to ``wire50399`` and ``wire50238`` to ``wire50241``), because the placer spread the address generator over 170 um of the spine (from x = 74 um to 243 um for 90% of its cells). The sample input lies across the same stretch. The fix that followed is a fence for both units at the spine's west end, beside the stream pins (run P5).

Third attempt: a fence
----------------------

The third attempt fenced ``u_addr_gen`` and ``u_sample_in`` (13,743 cells at the floorplan) into the west 95 um of the spine with an exclusive region and a group. Global placement does not set up a region for such a group: its log shows only ``Initialize Region: Top-level``, with 5,264 dummy instances over the fenced area, and the scan stage's global placement stopped with ``[ERROR GPL-0305] RePlAce diverged`` after the overflow had stayed at 0.997 for about 2,900 iterations. The fence was taken out again, so the committed flow places the top as in the second attempt.

Fourth attempt: no routability mode
-----------------------------------

To see whether the routability mode's cell inflation spread the address generator, the second attempt's scan database was placed again with ``GPL_ROUTABILITY_DRIVEN=0``, in a scratch folder and outside the committed settings. It gave::

    worst slack max -56.6
    tns max -2898.7

The worst endpoints are still the address generator's scale ``factor`` registers, and 90% of its cells still lie between x = 74 um and 242 um, so the spread does not come from the inflation. A global route of this placement was stopped after fifteen extra iterations to remove overflow, so its congestion is not known, and the committed setting keeps the routability mode on.

What is left
------------

The top misses the placement target by 72 ps with the committed settings. The address generator's corner logic is spread along the spine, and its shared registers (``stage2_select`` and the scale ``factor`` registers) drive loads up to 170 um apart. The next steps are a copy of those registers for each group of corners in the RTL, so that each copy can sit beside its own loads, and a look at a taller spine, since the top's cells (7,221 um2 after global placement, against 2,300 um2 in the estimate) take far more of the spine than its derivation assumed. Neither was tried in this pass.
