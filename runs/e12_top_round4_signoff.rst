Run E12: a fourth round of the routed ECO, the slew swaps E12s, and sign-off runs F18 and F19
==============================================================================================

Why
---

Sign-off run F17 on E11 left two items open at the top (``e10_top_routed_eco.rst``):

* Hold -1.5 ps at SS at ``u_read_slice.out_data[1]``, on its path from the input ``m_axi_arready``. E11's third round had bypassed that input's second hold buffer, ``eco_hold_355``, for a setup path. The step took the worse of the two corners' hold slacks at the load, 21.5 ps, and weighed it against the buffer's delay at the fast corner, 11.0 ps. The slow corner's delay of the buffer is about twice that. It also found the setup paths with the flow's derates, in which the slow corner's capture clock carries the fast corner's early derate, so it saw setup misses that sign-off does not.
* 12 pins over the 80 ps slew limit at SS. A script on E11's final database (scratch, not committed) read their nets:

  * Four were nets that the third round had split. The split repeater goes to the centre of the far cluster of loads, which for a net of two or three loads is at the far load itself, so the driver (``BUFx3`` or ``BUFx5``) still drove 60 to 92 um of wire to it (``net49359``: 65.0 um to ``eco_split_825`` and ``hold56792``, 92.4 ps).
  * Three were the first buffers of ``scan_en``, ``scan_in[0]`` and ``scan_in[2]``. The pins of all five test inputs stood on M7 at x = 318 um on the north edge, over ``u_head_4``. Their buffers stood in the nearest rows, at the north end of the middle channel, at x = 259.7 um. Each net ran 58 um of M4 along the die's edge, and the port's ``BUFx4`` driving cell gave 83 to 88 ps at the buffer. The third round's repeater beside ``scan_en`` had been legalized into the same rows, 61 um away.
  * One was ``u_collect/_15327_``, an ``AO222x2`` in R with no bigger size, driving 42.6 um. The rest were single pins.

The fourth round (commit 9d2e700, ``ECO_ROUTE_SETTINGS_4`` in the Makefile) keeps the third round's settings and adds five:

* ``ECO_BYPASS_OWN_CORNERS=1``: the bypass takes the setup paths that miss at SS with that corner's own derates. At each load it weighs each corner's hold slack against that corner's delay of the buffer.
* ``ECO_HOLD_SIDE_PINS=1``: where an endpoint's data pin has no room at setup for a hold buffer, the buffers go on the input pin of its worst hold path nearest the endpoint whose own setup slack at SS leaves room.
* ``ECO_SPLIT_ONCE=1``: a net that drives an earlier round's split repeater is mended by sizing its driver, not split again.
* ``ECO_SLEW_VT_STEP=1``: a driver with no bigger size steps to the next faster threshold voltage.
* ``ECO_PORT_MOVE_UM=30``: an input port moves along its edge, on its layer, to the free pin slot nearest its load. This applies to a port with one load, more than 30 um of routed wire and more than 30 um along the edge to the load. The slot lies between the port and the load, on the 0.128 um grid of the pins around it. The five test inputs stay inside the floorplan's region for them, the middle half of the north edge.

Run E12
-------

E12 ran the fourth round on the build's ``5_6_eco_route`` (E11) in a scratch folder. The extraction and the stage ran at 8 threads, the detailed route at 12. The partition's clean-checkout build ran beside it at the lowest priority. From the stage's log:

.. code-block:: text

   eco_route: hold at the fast corner with its own derates (late 1.0500, early 0.9215): 1 endpoints under 5 ps
   eco_route: hold at the slow corner with its own derates (late 1.1235, early 0.9500): 2 endpoints under 5 ps
   eco_route: hold u_read_slice.out_data[1]$_DFFE_PP_/D: -1.6 ps, 1 buffers (setup slack 41.202374 ps)
   eco_route: hold u_read_slice.out_data[3]$_DFFE_PP_/D: 3.8 ps, 1 buffers (setup slack 36.624924 ps)
   eco_route: hold u_fill_route/fill_data[809]$_DFFE_PP_/SI: 4.9 ps, 1 buffers (setup slack 704.788635 ps)
   eco_route: hold on side pins: 0 of 0 endpoints without room at their data pin
   eco_route: setup paths for the bypass: 0
   eco_route: long nets over the slew limit: 4 with one load, 5 with several, 9 repeaters
   eco_route: port scan_en: 62.8 um of wire to eco_port_846, moved -57.344 um along the top edge on M7
   eco_route: ports moved towards their loads: 5
   eco_route: port nets over the slew limit: 1 repeaters
   eco_route: register-tree nets split: 1
   eco_route: slew round 1: 22 drivers, 21 one size up
   eco_route: drivers sized up for slew: 24
   eco_route: new cells moved by legalization: median 0.8 um, 90th percentile 2.2 um, most 2.5 um

With each corner's own derates, ``u_read_slice.out_data[1]`` had 41.2 ps of setup at SS, so its data pin took the hold buffer back. The side-pin step therefore had nothing to do, and it has not been tried on a real endpoint. No setup path missed at SS, so nothing was bypassed. The five test inputs moved to x = 261.12 to 261.63 um, the first free slots east of the middle channel's pins.

The detailed route took 1 h 19 min at 12 threads with 0 violations and 0 antenna violations. The partition's clean-checkout build was running beside it (about 60 minutes in E11). With each corner's own derates (``scripts/corner_timing.tcl`` on ``5_7_eco_route``):

.. code-block:: text

   corner_timing: slow  setup      0 endpoints, worst none ps
   corner_timing: slow  hold       0 endpoints, worst none ps
   corner_timing: fast  hold       0 endpoints, worst none ps
   corner_timing: pins over the slew limit at the slow corner: 1

The one pin is ``partition_clock_branch_3_core_clk/A`` at 80.42 ps. The route of the partitions' clock trunk changed with the rest: ``partition_clock_branch_0_core_clk`` (``BUFx12`` in L) drives 182 um of wire to two branch buffers 65 um away on either side. The trunk report puts 1,947.0 um of 13,233.8 um of trunk wire (14.7%) on M2 to M5.

Sign-off run F18 on E12
-----------------------

E12 became the build's top, and ``signoff run signoff/mezdra_das.toml --record -j 12`` was started whole at commit 9d2e700. It was stopped 49 minutes in, during DRC (about 70 of 312 windows checked), so that F19 could run on E12s. It was not recorded. Until then:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1696 s
   OPEN  electrical   11 of 13 items passed, 880 s
           fail slew/func/SS: 1 pins over; worst partition_clock_branch_3_core_clk/A 0.08042 ns (at most 0.08)
   FAIL  slack        30 of 31 items passed, 890 s
           fail pending/*: nothing fails under the pending row mezdra_das:slack: remove the row

24 checks passed, among them mutants, LVS, IR, power, clocks, the gate-level runs and equivalence. Slack passed every item: setup and hold at every corner in ``func`` and ``shift``, with a worst hold of 5.5 ps at FF and 8.5 ps at SS. It failed only on its stale pending row, which commit b9b0f2d removes. The mutant check caught every mutant drawn but the two survivors of the earlier runs (``rtl/das_cfg_cdc.sv`` line 171 and ``rtl/das_clock_gate.sv`` line 9).

E12s: slew swaps on the routed database
---------------------------------------

A new stage, ``flow/tcl/eco_slew_swap.tcl`` (commit 1a15c71), takes the routed database after the last round. It finds the pins over 78 ps at SS on its own extraction and steps each one's driver to the next faster flavour. The flavours share a layout but for the implant layers, so every wire stays. It fails if setup at SS or hold at SS or FF, each with its corner's own derates, ends worse than before and below zero. On E12:

.. code-block:: text

   eco_slew_swap: before: setup 2.2 ps (slow), hold 8.4 ps (slow) 5.7 ps (fast), 2 pins over 78.0 ps
   eco_slew_swap: round 1: u_collect/_15493_ AO222x2_ASAP7_75t_R to AO222x2_ASAP7_75t_L, for place39299/A
   eco_slew_swap: round 1: partition_clock_branch_0_core_clk BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, for partition_clock_branch_3_core_clk/A
   eco_slew_swap: after: setup 2.2 ps (slow), hold 8.4 ps (slow) 5.7 ps (fast), 0 pins over 78.0 ps, 2 cells swapped

The choosing session ran with the file as first written. The applying session stopped after writing its database on a ``return`` outside a procedure, and was run again with the file of commit 1a15c71. That commit puts the two steps into an ``if``, with the choosing code unchanged. Run E12v ran the choosing step again on E12's routed database with the file of commit bc9307c, which takes the corner derates and the slew query from ``timing_helpers.tcl``. It printed the same four lines and wrote the same two swaps. The final stage and the GDS followed the apply step, and the final report shows no pin over the slew limit. The Makefile's chain now runs the swaps between the fourth round and the final stage. E12 with its swaps (E12s) became the build's top.

Sign-off run F19 on E12s
------------------------

``signoff run signoff/mezdra_das.toml --record -j 12``, whole, at commit b9b0f2d, took 71 minutes (DRC alone 70 of them, beside the partition's clean-checkout build at the lowest priority and a CI dry run):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 832 s
   PASS  slack        30 of 30 items passed, 843 s
   PASS  mutants      2 of 2 items passed, 1445 s
   PASS  ir           2 of 2 items passed, 1453 s
   PASS  lvs          7 of 7 items passed, 1644 s
   PASS  clocks       16 of 16 items passed, 2046 s
   PASS  drc          3 of 3 items passed, 4219 s
           note: the deck ran on 312 of the die's 1560 windows; --seed draws others
           note: 219267 markers lie in 16 rules that stock blocks break too, and are not judged
   SIGNOFF PASS mezdra_das: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures from its report:

* Setup +2.1 ps at SS (``m_axi_rdata[41]`` to ``u_response_slice.out_data[48]``), hold +8.5 ps at SS (``m_axi_arready`` to ``u_read_slice.out_data[2]``) and +5.5 ps at FF (inside ``u_addr_gen``), the same in ``shift``.
* Worst slew 77.2 ps at SS (``place39400/A``), worst clock pin 43.4 ps at TT.
* The core clock's port registers within 42.4 ps of their mean arrival at SS, the fabric clock's within 9.0 ps.
* Mean clock arrival at the port registers: ``core_clk`` 586.5 ps at SS, 423.5 ps at TT and 338.1 ps at FF; ``fabric_clk`` 229.0, 165.6 and 132.3 ps. The integration notes now publish these as the block's insertion delay.
* IR drop 0.72% on VDD and 0.73% on VSS; power 458.4 mW at TT on the workload.
* 43,190 cells of the top's own, buffers and ties aside; mutants 28 of 30 and 20 of 20, with the two survivors of F18.

``runs/signoff.csv`` holds its recorded figures. ``runs/mezdra_das_route.png`` is E12's final database (``image.tcl`` with ``IMAGE_SOURCE=6_final``); E12s differs from it only in the flavour of two cells. The test inputs' pins now stand beside the middle channel's mouth.

A second draw of DRC windows, run F19b (``signoff run signoff/mezdra_das.toml --only drc --seed 2 -j 10 --out build/signoff/mezdra_das_drc_seed2``, at commit 2f0b611 on the same GDS, 71 minutes), passes too. Its 218,734 markers lie in the same 16 rules that stock blocks break. How far its 312 windows overlap F19's was not read.

Flat timing: X6 on E12, X7 on E12s
----------------------------------

``make flat-timing`` with C2's partition, on E12 (run X6, at commit 9d2e700) and again on E12s (run X7, at commit b9b0f2d):

.. code-block:: text

   X6  flat_timing: slow corner, setup WNS -15.5 ps, hold WNS 9.5 ps, 49 setup and 0 hold endpoints over
   X6  flat_timing: typical corner, setup WNS 124.5 ps, hold WNS 13.8 ps, 0 setup and 0 hold endpoints over
   X6  flat_timing: fast corner, setup WNS 158.3 ps, hold WNS 5.5 ps, 0 setup and 0 hold endpoints over
   X7  flat_timing: slow corner, setup WNS -12.2 ps, hold WNS 9.5 ps, 27 setup and 0 hold endpoints over
   X7  flat_timing: typical corner, setup WNS 125.4 ps, hold WNS 13.8 ps, 0 setup and 0 hold endpoints over
   X7  flat_timing: fast corner, setup WNS 160.0 ps, hold WNS 5.5 ps, 0 setup and 0 hold endpoints over

In X6 the 49 setup endpoints lay in the read slice (21), the response slice (19) and the stream slice (9). These slices' port delays count, in flat timing, from its own mean clock arrival, where sign-off passes them. X7 has 27, all in the same slices: read 6, response 17 and stream 4. The swap of ``partition_clock_branch_0_core_clk`` to SL makes the western partitions' clock earlier. Why that helps the slices by 3.3 ps was not traced.

Own checks on E12s
------------------

* ``make scan-shift-mezdra_das``: the four chains (4,474 to 4,476 flops on ``core_clk`` and 547 on ``fabric_clk``) shift their patterns with 0 mismatches and 0 unknowns, with the test inputs at their new pins.
* ``make slvt-share-mezdra_das``: 3,409 SLVT cells, 4.3% of 78,779, against 32%.
* ``make idle-power`` with F19's bench: the top's standard cells draw 23.923 mW in the load window and 9.184 mW in the idle window. The block idles at 11.725 mW, 4.1% of its 285.729 mW load, against 15%.
* ``make ir-total`` with F19 and the partition's F13: at most 1.55% on VDD and 2.08% on VSS against 3%.
* The trunk report of ``5_7_eco_route``: 14.7% of the top's trunk wire on M2 to M5, so ``clock-trunk-layers-mezdra_das`` fails, as before.

``make signoff`` from a clean checkout, started
-----------------------------------------------

``make signoff`` was started at 13:18 in a fresh clone of commit 55d607b, with its own build folder, at the lowest priority (``nice -n 19``), beside E12, F18 and F19. The partition reached its final GDS at 15:47 and its views at 15:51. Its detailed route ended clean, with other counts than C2's (10,531 violations after the first pass against 10,570), since the partition's scripts changed after C2 was built. At 16:36 the target was stopped during the top's placement. The clone was brought to commit b9b0f2d, whose chain has the fourth round and the swaps, and the target was started again. Make skipped the partition's stages, whose input files had not changed, and went on with the top. The target had not finished when this record was written. The top it builds will differ from E12s, since its partition differs from C2.
