Runs E8, E8b and E9: the routed ECO on P13b
============================================

Why
---

Sign-off run F12 left P13b with setup at -16.4 ps on 45 endpoints, hold at -22.7 ps on 164 endpoints at FF, 372 pins over the slew limit and 58 clock pins over 50 ps at TT. The routed ECO stage (``5_4_eco_route``) had stayed off the top's chain since runs E6 and E7 (``e6_e7_top_routed_eco.rst``). Before running it again we looked at the misses on P13b's final database.

* The worst slew pins sit on nets in the spine whose routes run about twice their half perimeter. ``u_collect/net43106`` joins two cells 55 um apart with 119 um of routed wire and reaches 154 ps at SS, and ``net34156`` joins cells 57 um apart with 141 um. At this length the wire, not the driver, sets the slew.
* The worst clock pin is behind ``clkbuf_1_0__f_u_fanout/_2567__clone9_gclk``, whose leaf net drives 11 registers over 78 um with 175 um of wire (141.6 ps at SS). The partitions' trunk buffer drives the two 129 um arms of the binary trunk over 288 um of wire, and the first branch buffers see 150 ps at SS.
* The flow counted 786 hold misses at FF where sign-off counted 164. The flow loads both corners in one session, so the fast corner's capture clock carries the slow corner's ageing derate (``scripts/derate.tcl``). With each corner's own derates set in turn, the same session gives exactly sign-off's figures on P13b: 164 misses at FF down to -22.7 ps and 7 at SS down to -17.2 ps.

What changed in the stage
-------------------------

* Hold endpoints are chosen with each corner's own derates (commit c42a4b3). Their room at setup and the setup repair use the slow corner's own derates (commit 3b45756).
* A one-load net with more than 50 um of routed wire over the slew limit gets repeaters along its routed path (``ECO_ROUTE_REPEATERS=1``). The path is now found from the driver's end of the wire to the load's, through every shape of the wire. In E6 the repeaters followed the order in which the router had written the shapes and doubled back. A net with several loads gets a repeater for one cluster of its loads.
* Each arm of the partitions' clock trunk longer than 100 um gets a repeater half way (``ECO_PARTITION_TRUNK=1``). Both arms change alike, so the partitions stay balanced among themselves.
* The nets of the cells beside a new or resized cell are routed again too.
* Every signal wire comes off before the detailed route, which starts again from the guides (commit d44cf9e, ``ECO_REROUTE_ALL``).
* The top's final stage reads the routed ECO's database through ``flow/tcl/finish_eco_route.tcl``, and the detailed route's retry on DRT-1231 lives in ``flow/tcl/route_detail_eco.tcl``. Both are wrappers, so the partition's stamps for ``finish.tcl`` and ``route_detail.tcl`` stay as they are. A changed ``finish.tcl`` was run once for the partition in a scratch folder and gave the same LEF, Liberty views and SPEF.

E8 and E8b
----------

E8 ran the stage at commit c42a4b3 on P13b's swapped database (``5_3_eco.odb``) in a scratch folder, at 8 threads, with the detailed route at 12. The stage reported:

.. code-block:: text

   eco_route: hold at the fast corner with its own derates (late 1.0500, early 0.9215): 263 endpoints under 5 ps
   eco_route: hold at the slow corner with its own derates (late 1.1235, early 0.9500): 18 endpoints under 5 ps
   eco_route: hold: 268 endpoints under 5 ps, 350 buffers
   eco_route: long nets over the slew limit: 274 with one load, 112 with several, 427 repeaters
   eco_route: partition clock trunk: 7 nets, 2 repeaters
   eco_route: register-tree nets split: 17
   eco_route: new cells moved by legalization: median 0.6 um, 90th percentile 1.5 um, most 60.0 um
   eco_route: nets whose wires come off: 7029

The incremental detailed route stopped 70 minutes in with ``DRT-1231: Pin u_addr_gen/stage1_fields\[135\]$_DFFE_PP_/D does not have access point``. That pin's net had kept its wires, and no new cell stood within 2 um of the register. The retry in the stage never started, because the Tcl error carries only the message number. E8b took E8's global-route database, took the wires off all 73,797 routed signal nets (every net keeps its guides), and routed it again: 0 violations and 0 antenna violations in 57 minutes at 12 threads. The final stage and GDS followed.

Timing with each corner's own derates (``make corner-timing-mezdra_das``, ``scripts/corner_timing.tcl``), in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - P13b
     - E8b
   * - setup at SS, worst and endpoints
     - -16.4, 47
     - -30.0, 14
   * - hold at SS
     - -17.2, 7
     - -40.8, 9
   * - hold at FF
     - -22.7, 164
     - -13.8, 16
   * - pins over the slew limit at SS
     - 372
     - 89

On P13b the script's figures are sign-off's (F12: -16.4 ps on 45 endpoints, -17.2 ps on 7, -22.7 ps on 164, 372 pins). Its two setup endpoints more are not traced.

The hold buffers and the repeaters did what they were for, but the register-tree splits moved clock arrivals. ``u_read_slice.out_data[3]`` is now clocked at 702.1 ps at SS, against 670.9 ps in P13b and a mean of 640.9 ps, so the AXI inputs into the read slice miss hold at SS by up to 40.8 ps. ``u_addr_gen/out_point[270]`` is clocked 25 ps earlier than before and misses setup by 30.0 ps. The splits gave each copy the half of the sinks furthest from its driver, which could lie on both sides of it. ``eco_csplit_784`` drives three level-4 buffers over 180 um, with 184 um of wire and 122.4 ps of slew at SS. Upper nets of the register tree were split too (``clknet_3_0_0_core_clk_regs``, ``clknet_3_2_0_core_clk_regs``), which moves every register below them.

E9: a second round
------------------

E9 ran the stage again on E8b's routed database (``ECO_SOURCE=5_4_eco_route ECO_STEM=5_5``) at commit 34e494d, with two fixes from E8b. The room at setup for hold buffers is now read with the slow corner's own derates, which gave ``u_read_slice.out_data[3]`` 66.9 ps instead of 22 ps. A split net's copy now takes the cluster of sinks, by location, whose centre lies further from the driver. The round reported:

.. code-block:: text

   eco_route: hold: 46 endpoints under 5 ps, 58 buffers
   eco_route: long nets over the slew limit: 47 with one load, 32 with several, 80 repeaters
   eco_route: register-tree nets split: 8
   eco_route: drivers sized up for slew: 15
   eco_route: new cells moved by legalization: median 0.6 um, 90th percentile 1.4 um, most 7.3 um
   eco_route: signal nets whose wires come off for the detailed route: 79030

Its detailed route took 56 minutes at 12 threads, with 0 violations and 0 antenna violations. With each corner's own derates, in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - P13b
     - E8b
     - E9
   * - setup at SS, worst and endpoints
     - -16.4, 47
     - -30.0, 14
     - -15.5, 8
   * - hold at SS
     - -17.2, 7
     - -40.8, 9
     - none
   * - hold at FF
     - -22.7, 164
     - -13.8, 16
     - -2.4, 1
   * - pins over the slew limit at SS
     - 372
     - 89
     - 66

The worst setup endpoint is again ``u_addr_gen/out_point[364]``, whose path from ``u_core_ctrl/cfg_height[1]`` launches from a register of the ungated branch, late in the tree, and is captured behind a clone of a clock gate. The last hold miss is a scan link into ``u_addr_gen/g_axis[1].g_pair[0].factor[8]``. The trunk report after E9's route puts 1,962.8 um of 13,307.6 um of trunk wire (14.7%) on M2 to M5, against 14.3% in P13b.

E9 became the build's top (commit 5188f08 puts both rounds into the Makefile's chain). Its stages ran in scratch folders and its stamps were written from the files of that commit, as for P13b. Make would not rebuild E9 exactly from those files. E8's own round had neither the slow corner's derates for setup nor the clustered splits, and its wires were taken off by a one-off script that does what ``ECO_REROUTE_ALL`` now does. The detailed routes of E8 and E8b ran the retry inline in ``route_detail.tcl``, which moved unchanged into ``route_detail_eco.tcl``.
