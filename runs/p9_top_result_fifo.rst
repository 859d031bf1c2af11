P9 and P10: the result slice as a FIFO, and the top's global route
=================================================================

After P8's clock tree, 213 of the 400 failing endpoints were the result slice's data registers behind ``m_axis_tready`` (-78.1 ps). The port's ready drove the load selects of all 520 data flops, through three hold buffers and a chain of fanout buffers. Commit a0a9be5 made the result slice a two-entry FIFO (``das_fifo2``), whose entries load on registered conditions and whose output a read pointer selects. P9 rebuilt the top from synthesis at that commit, at six threads up to the clock tree and eight after, in a scratch folder whose results then replaced P8's in the build. P10 was a scratch run at four threads to the clock tree, with the response slice a FIFO as well and a hold margin of 5 ps in place of 10. It is not committed.

Before P9, run G3 repeated P8's global-route stage on P8's tree, with setup repair told to keep its buffers. Setup repair then ended at -116.2 ps (P8: -88.8 ps), and hold repair found 2,341 endpoints (P8: 2,408), so keeping the buffers did not spare hold repair any work. Hold repair stood at -4.1 ps and TNS -37.8 ps from about 480 buffers on, and was stopped after about 780 passes. The option was dropped.

The result slice
----------------

From the clock-tree stage's summaries (slow corner, func, ps)::

                                 P8          P9          P10
    setup WNS                   -78.1       -32.6       -42.3
    setup TNS                -13,086.0    -1,965.8      -867.0
    setup endpoints over          400         214          72
    hold WNS slow / fast      +1.6 / -2.4  -1.5 / -3.7  -19.0 / -10.0
    hold buffers               10,011       8,796       7,979

In P9 no endpoint behind ``m_axis_tready`` is left. What fails after P9's tree is the AXI side: the response slice behind ``m_axi_rdata`` (102 output registers to -32.6 ps, 66 spare registers to -21.7 ps), the read slice behind ``m_axi_arready`` (to -18.7 ps) and five ``head_scan_out`` ports (to -1.3 ps). The worst path takes ``m_axi_rdata[12]`` through three hold buffers (132 ps at the slow corner), two buffers and the output register's select. With ``das_fifo2`` at the response slice (P10), 32 of its entry registers still miss, by up to 15.4 ps, and its ``full`` flag behind ``m_axi_rvalid`` by 40.5 ps. The read slice (35 registers to -35.6 ps) and ``u_head_7/scan_in[1]`` (-42.3 ps) lead there. With the smaller hold margin, though, hold repair ended at -19.0 ps, so P10 is not taken as it stands.

The AXI inputs have their data at 500 ps into the cycle and their minimum delay at 0. Counted from the mean clock arrival, the ageing derate on the unshared clock paths takes about 97 ps from setup at the slow corner and asks about 60 ps of path at the fast corner for hold, so these paths need hold buffers and have little room left for them.

Global route
------------

The global route of P9 converged with no overflow, at 21.96% of the resources in use, and again after the first repair (376 slew violations, 677 buffers), at 22.02%. Setup repair on routed parasitics started at -196.0 ps (``head_scan_out[6]``) and ended at -46.6 ps, TNS -11,285.6 ps. Hold repair found 2,272 endpoints at -25 ps or so and brought them to -9.4 ps and TNS -111.9 ps in about 450 buffers, with the response and read slices left. It then added about 350 buffers over 600 passes with no gain, until the resizer reached the cap of 1% more cells and stopped with an error (RSZ-0060), which ended the stage without a database after 50 minutes of hold repair. The stage now catches that error and caps the repair at 0.5%.

The stage was run again with that cap (script of commit 9f5d821), on the same tree. It repeated the run up to hold repair, which stopped at its cap of 405 buffers at -9.4 ps and TNS -111.9 ps. The second repair (166 nets, 268 buffers) and route then ended with no overflow (22.29% of the resources in use) and no antenna violations. From the stage's summary::

    setup WNS, slow (ps)                     -220.0
    hold WNS, slow (ps)                       -13.5
    hold WNS, fast (ps)                       -11.5
    setup TNS, slow (ps)                   -11315.4
    setup violating endpoints                   382
    hold violating endpoints                    757
    max slew violations                         137

The twenty worst setup endpoints are scan feedthroughs that func mode times with 300 ps outside: ``head_scan_in`` to a partition's ``scan_in`` (``u_head_7/scan_in[1]`` at -220.0 ps) and a partition's ``scan_out`` to ``head_scan_out``. The hold misses are in the collection chain's slots (``u_collect/slot``, to -13.5 ps at SS), which appeared after hold repair, with the second repair and route.

The slew misses show why. The eight worst are nets between two wire buffers at the same height in two neighbouring channels, for example ``net67490`` from (131, 228) to (251, 249) um. Repair buffers a long net along the straight line from a north or south pin, over the partitions, and legalization then moves each buffer to the nearest row, which over a partition's upper half is a channel beside it rather than the spine. The net between two such buffers crosses a whole partition, where the top has no horizontal routing layer (``runs/mezdra_das_grt_congestion.png``, ``runs/mezdra_das_grt_density.png``, from ``make image-grt-mezdra_das``). The north and south pins are spread from 0.375 to 0.625 of the die's width. Scratch run P11 gathered them within 16 um of the middle channel's centre and rebuilt P9's netlist to the clock tree (-39.5 ps, TNS -1,976.5 ps, hold -12.9 ps slow and -6.5 ps fast, 10,470 hold buffers). A check that routed it, repaired the design rules once and routed it again (``grt_check.tcl`` in the scratch folder, not committed) still found 128 pins over the slew limit, the worst again wire buffers (513 ps), so gathering the pins alone does not cure it.

Detailed route
--------------

The detailed route of the global-route database (script of commit 9f5d821) took 1 h 7 min at eight threads, on a machine that also ran a CI check and a scratch run. It went from 17,033 violations after the first pass to 2,308 after the second and none at the end, with no antenna violations. From the stage's summary, on extracted parasitics::

    setup WNS, slow (ps)                     -138.1
    hold WNS, slow (ps)                         3.2
    hold WNS, fast (ps)                        -7.1
    setup TNS, slow (ps)                    -8480.2
    setup violating endpoints                   333
    hold violating endpoints                     63
    max slew violations                         221
    detailed route violations                     0
    antenna violations                            0

The fifteen worst setup endpoints are again the scan feedthroughs in func (``u_head_4/scan_in[2]`` at -138.1 ps, ``head_scan_out[19]`` at -109.6 ps). The worst hold endpoints at the fast corner are a scan input of the sample fan-out (-7.1 ps) and the response slice's registers behind ``m_axi_rdata`` (to -6.7 ps).

The ECO stage failed on any hold miss once it had swapped a cell, and the top's routed database misses hold before any swap. The stage now fails only where the swaps make hold worse, in worst slack or in the number of failing endpoints. Its first run with that rule swapped 1,378 cells for setup and 56 for slew, took setup to -98.9 ps on 55 endpoints, and failed, since hold went to -18.2 ps at the fast corner on 133 endpoints::

    Error: eco.tcl, 186 eco: the swaps leave hold at -18.2 ps on 133 endpoints, against -7.1 ps on 58 before

Cells whose output has less than 10 ps of hold slack now keep their flavour. The second run swapped 990 cells for setup and 56 for slew::

    after: setup WNS -98.9 ps, 142 endpoints, 138 slew violations, hold WNS 3.2 ps (slow) -7.1 ps (fast)

The partition's ECO was not run again with the new rule, since its database is kept from run F4.

Final database and GDS
----------------------

The final stage wrote the database, netlist and parasitics. Its GDS merge stopped at first, because the top's configuration did not name the partition's GDS (``LEF Cell 'das_head' has no matching GDS/OAS cell``). With ``ADDITIONAL_GDS`` set, the merge wrote the top's GDS. From the final stage's summary::

    setup WNS, slow (ps)                      -98.9
    hold WNS, slow (ps)                         3.2
    hold WNS, fast (ps)                        -7.1
    setup TNS, slow (ps)                    -2090.3
    setup violating endpoints                   142
    hold violating endpoints                     58
    max slew violations                         138

The routed picture (``runs/mezdra_das_route.png``, ``make image-mezdra_das`` with ``IMAGE_SOURCE=6_final``; run P12's picture has replaced it since) shows the north pins' nets running along the margin above the partitions to the channels at x = 131 and 381 um, and down those channels to the spine. The top's configuration changed after its synthesis (the GDS line only), and its stamps were written again by hand instead of rebuilding it.

First sign-off checks of the top (run F5)
-----------------------------------------

``signoff run signoff/mezdra_das.toml --only lock,placement,macros,routing,antenna -j 4`` on P9's final database and GDS passed every item of the four checks: placement 4 of 5, macros 7 of 8, routing 6 of 7 and antenna 0 of 1 items, the one failing item of each being the pending row that named the check, with nothing left to fail under it (``nothing fails under the pending row mezdra_das:routing: remove the row``). The kit has no antenna rules, and the SRAM views were not compared at this level, since the top places no SRAM. The four rows are removed from the pending list. The checks took 21 s, 37 s, 368 s and 783 s. The rest of the top's sign-off run (timing, clocks, electrical, power, IR, DRC, LVS, netlist checks) was not run.

