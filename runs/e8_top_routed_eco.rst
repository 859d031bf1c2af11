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

Sign-off run F14 and the fault
------------------------------

E9 became the build's top for a moment (commit 5188f08 put both rounds into the Makefile's chain), and ``signoff run signoff/mezdra_das.toml --record -j 14`` started on it. Its timing checks gave the figures above: setup -15.5 ps on 8 endpoints at SS, hold -2.4 ps on 1 endpoint at FF and none at SS, and 65 pins over the slew limit at SS, 41 at TT and 38 at FF. But three checks failed on the netlist itself:

.. code-block:: text

   FAIL  structure    3 of 7 items passed
           fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (hold57288)
           fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": input584.A
           fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": s_axis_tdata[323]
   FAIL  equiv        5 of 7 items passed
           fail registers: 2 of 13973 registers' next states differ from the synthesised netlist: u_stream_slice.out_data[324], u_stream_slice.spare_data[324]
   FAIL  gatesim      12 of 24 items passed

The stage's setup step bypasses a flow hold buffer on a path that misses setup, by moving the next load onto the buffer's input net. On the path from ``s_axis_tdata[323]`` the first point is the port, and the port's cell read as ``hold57288``, the buffer that it feeds. The stage took the port for the buffer's input and the buffer's own output for the load, and moved ``hold57288/Y`` onto the port's net. E9's log shows it: ``hold57288: hold57288/Y moved to its input net s_axis_tdata[323]``. E8 made the same move. Every result of head 6 in the gate-level runs was wrong, since bit 323 of the stream carries its data. The run was stopped there, 13 minutes in, and its folder replaced F12's in the build. Flat timing of E9 at the slow corner had finished by then (setup -19.9 ps on 28 endpoints, hold +14.5 ps).

Commit 929f30e mends the step. A buffer is bypassed only where the path's three pins are the buffer's input, its output and a load's input, each a cell's pin. It also takes the two rounds off the top's chain again, and P13b's final database and GDS went back into the build. Until a run of the mended stage from P13b passes sign-off, the top stays P13b.

Not done: E9's clock-pin slew and port skew, its IR drop, DRC, LVS and mutants were not reached. No run of the mended stage was made.
