Run K2: the layout pass for the mended RTL
==========================================

What is run
-----------

Commit 17301dc changes the top's RTL in three places (design review U1 to U3): the read port marks an ID outstanding at its AR handshake, the configuration crossing raises its acknowledge at the load, and the status snapshot no longer loads in a core reset. The partition's RTL does not change. Every script change of the same pass (the clock transition check, the 50 ps clock limit in the routed ECO and the swaps, the failing verdict of flat timing and the top's views) lands before the top's clock tree, so the top is laid out once with all of them.

The build folder was empty when the pass began, because the machine had been replaced. The partition was built with ``make final-das_head abstract-das_head`` at commit fefaf74, whose partition inputs are the same as at 55bd963. The top then runs ``make signoff`` in the same folder, which skips the partition's finished stages.

The bench with the mended RTL (B6)
----------------------------------

``signoff run signoff/mezdra_das.toml --only design,bench,coverage,mutants -j 3`` at 352c1f4:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 27 (all): rtl/das_clock_gate.sv:9: u_head_1.u_clock_gate.enable stuck at 1

The mutant list gives 46 caught, 3 equivalent, 3 hung, 1 set aside and 1 survived, of 54. The crossing's mutant that ties ``apply_request_sync`` to 0 in the acknowledge's rise, which brings back the old acknowledge at the take, survived the bench before the new ``core_reset`` case and is caught by it now.

On the RTL before 17301dc the same bench fails in exactly the two changed runs:

.. code-block:: text

   errors:     query 1 head 2: channel 0 is 3856, expected -9006
   core_reset: APPLY reads 0 after a core reset but STATUS is 0x01: the held apply was not made

``scripts/unit_bench.sh`` fails on the old crossing with 1,153 snapshot-window and 595 lost-apply errors, and passes on the new one. A formal check of the mended crossing and of the read path was run in a scratch folder and is not part of the project: it proved the snapshot and lost-apply properties across both resets, for a fabric period of two to three core periods and resets of the specified minimum length.

The partition (C3)
------------------

The partition took 2 h 58 min at 8 threads, beside the helpers' simulation runs. It repeats C2: its detailed route went through 10,570, 1,427, 1,063, 28, 6 and 6 violations to 0, and 169.9 um of its 4,964.9 um of clock trunk wire lies on M2 to M4, as in C2.

``make clock-transition-das_head`` on it, with the SPEF of the final stage:

.. code-block:: text

   Kind                            Pins    Over  Worst ps  Worst pin           (slow corner)
   SRAM clock pins                    8       0     29.17  g_bank[1].u_bank.u_tag.u_macro/clk
   buffer and inverter pins        2572       0     45.20  clkbuf_leaf_10__07611_/A
   clock gate pins                  118       0     44.66  u_mshr/_6189_/GCLK
   port pins                          1       0     34.30  core_clk
   register clock pins             6033       0     36.47  u_admission/stage[20]$_DFFE_PP_/CLK

At the fast corner the worst pin is ``clkbuf_leaf_9__07611_/A`` at 36.07 ps, and the register clock pins reach 27.66 ps.

With ``tests/cases/clock_transition/weak_clock_driver.sdc``, which drives the clock port from a BUFx2, the check fails with two pins over at SS, the worst 63.8 ps at ``clkbuf_0_core_clk/A``. The partition's LEF and three Liberty views made with the new ``abstract.tcl`` and ``timing_view.tcl`` are the same, byte for byte, as those made with the old scripts from the same database.

The partition's sign-off (F20)
------------------------------

``signoff run signoff/das_head.toml -j 6 --record`` at 352c1f4 on C3, 28 minutes:

.. code-block:: text

   SIGNOFF PASS das_head: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +5.76 ps at SS, hold +10.1 ps at FF, IR drop 1.35%, 55.081 mW, mutants 28 of 30 and 18 of 20, DRC clean on 36 of 144 windows with 14,284 markers in 14 rules that stock blocks break too, and LVS clean. These are C2's figures (F4).

The top
-------

The top's stages through placement were started with ``make place-mezdra_das`` at 13:59 on 2026-12-27, after C3's views. ``make signoff`` took over at 14:44, at commit 7b16425, and skipped every finished stage. The stages' own figures, with both corners in one session (the fast corner's hold then reads worse than sign-off's):

.. list-table::
   :header-rows: 1

   * - Stage
     - Written
     - Setup WNS at SS
     - Hold WNS at SS, FF
     - Notes
   * - placement
     - 14:43
     - -11.5 ps
     -
     - 82% of the rows' area (P12: 82.6%)
   * - clock tree
     - 15:03
     - -85.2 ps (198 endpoints)
     - -56.1, -52.8 ps (68 endpoints)
     - 1,956 hold buffers; 57 slew misses
   * - global route
     - 16:07
     - -59.3 ps (305 endpoints)
     - +8.5, -13.0 ps (25 endpoints)
     - 0 overflow, 0 antenna violations, 196 slew misses
   * - detailed route
     - 17:39
     - -58.1 ps (252 endpoints)
     - -9.6, -24.4 ps (145 endpoints)
     - 0 violations after 18,723, 2,823, 1,802, 38, 5, 3 and 3, in 1 h 22 min at 8 threads; 0 antenna violations; 392 slew misses
   * - swaps (5_3_eco)
     - 17:50
     - -23.8 ps (112 endpoints)
     - -9.6, -24.4 ps (162 endpoints)
     - 554 cells to a faster flavour for setup and 202 for slew (738 distinct cells); 178 slew misses

The clock transition check needs the final database and its SPEF. To see early where the top stands against the 50 ps clock limit, a scratch copy of ``clock_transition.tcl`` judged the clock-tree database with placement parasitics estimated on the platform's signal layers, which overstate the tree's wire. It found 164 of 20,471 clock-network pins over 50 ps at SS and 125 at FF:

.. code-block:: text

   Kind                            Pins    Over  Worst ps  Worst pin          (slow corner)
   buffer and inverter pins        5360     119    240.30  clkbuf_0_fabric_clk/A
   clock gate pins                 1122       6     68.94  u_miss_arb/_9126_/CLK
   das_head clock pins                8       0     47.25  u_head_2/core_clk
   port pins                          2       1     54.21  fabric_clk
   register clock pins            13979      38     69.48  u_collect/res_credit[3]$_SDFF_PN0_/CLK

The worst are the fabric clock's root nets (240 ps), the partitions' clock trunk (201 ps at ``partition_clock_trunk_core_clk/A``) and the register tree's leaf buffers in the spine (up to 180 ps). E12s's routed database had no pin over 80 ps after its ECO rounds (F19), so the estimate is far above what routing gives, but the clock tree itself does not aim at 50 ps at SS. The routed ECO's rounds now split clock nets with a pin over 50 ps, and whether they reach it is read from K2's final database.

The clock-tree database shows where those nets lie:

- The ``fabric_clk`` port at the north edge (x = 252.8 um) drives 130 um of wire straight down to its two root buffers in the spine at y = 162 to 166 um. The ``core_clk`` port has a buffer beside its pin, and ``fabric_clk`` has none.
- One BUFx12, ``partition_clock_trunk_core_clk``, at the spine's middle, drives both arms of the partitions' trunk, from x = 127 to 386 um. Each branch buffer then drives 130 um to its partitions' clock pins.
- The register tree's branch nets in the spine span up to 164 um: ``clkbuf_3_7_0_core_clk_regs`` at x = 357 um drives leaf buffers from x = 301 to 465 um, the slowest of them (``clkbuf_leaf_43`` and ``44``) over 100 um away.

A buffer beside the ``fabric_clk`` pin, repeaters on the trunk's arms and smaller branch clusters in the spine are changes to the clock-tree stage, whose scripts the partition shares. They were not made in this pass.

A scratch session then tried the first two on a copy of the clock-tree database: a BUFx12 beside the ``fabric_clk`` pin, and a BUFx12 half way along each arm of the partitions' trunk, legalized in place. Both readings below take the tree's wire on M6, the lower of the top's trunk layers, since the platform's default wire values give far more than E12s's routed nets had:

.. list-table::
   :header-rows: 1

   * - Clock-network pins at SS, M6 wire estimate
     - K2's clock tree
     - with the port buffer and arm repeaters
   * - over 50 ps
     - 110 (72 buffer inputs, 37 register clock pins, the ``fabric_clk`` port)
     - 110 (72 buffer inputs, 38 register clock pins)
   * - worst
     - 131.9 ps, ``clkbuf_0_fabric_clk/A``
     - 83.9 ps, ``clkbuf_leaf_44_core_clk_regs/A``
   * - partitions' trunk
     - 86.6 ps at the branch buffers
     - 76.3 ps at the trunk buffer's input, 145 um below the ``core_clk`` port buffer

The two changes take the fabric root and the trunk's arms down, but most of what is left belongs to the register tree that the tree builder makes in the spine. 56 of the 72 buffer inputs are its leaf buffers, fed by branch nets of up to 164 um. The 38 register clock pins, most in ``u_fanout``, ``u_miss_arb`` and ``u_addr_gen``, sit on leaf nets that reach up to 69 ps. Meeting 50 ps at SS needs the register tree's clusters and branches built for that corner, a repeater on each long vertical net from the north-edge clock pins to the spine, and the arms' repeaters. The tree builder's settings are shared with the partition. Nothing of this was landed.

A second scratch session ran the top's clock-tree stage again from K2's placement with tighter settings for the tree builder (``-sink_clustering_max_diameter 25 -sink_clustering_size 12 -distance_between_buffers 50``), without the two repairs above. Read the same way, it leaves 90 clock-network pins over 50 ps at SS against 110: 37 buffer inputs and the port as before, but 52 register clock pins, the worst at 124.5 ps (``u_collect/res_credit[6]``). The stage's own timing came out better than K2's (setup -38.3 ps against -85.2 ps, hold +11.6 ps at SS and -7.0 ps at FF against -56.1 and -52.8 ps). The settings alone do not bring the tree to 50 ps, and they were not taken.

The top's view scripts were run once in a scratch folder on a copy of the clock-tree database, since the rule that runs them needs the final one. ``abstract.tcl`` wrote a LEF with 1,023 pins, the signal pins on M4, M6 and M7 and the power pins on M9. ``timing_view.tcl`` at the slow corner, with the partitions' slow views, wrote a Liberty view with 1,023 pins and 1,556 timing arcs in 57 seconds. ``mode_sdc.tcl`` needs the final database and its SPEF and was not run.

The routed ECO's rounds
-----------------------

``make signoff`` was started again at 18:37 at commit 17c351e, since the session that ran the first rounds had ended during the first round's global route. It went on from the swaps' database. Each round's detailed route ran at 12 threads (14 in the second). The flow's figures load both corners in one session; the figures with each corner's own derates come from ``scripts/corner_timing.tcl`` on the round's extracted database, run in a scratch folder:

.. list-table::
   :header-rows: 1

   * - Round
     - Written
     - Flow: setup SS, hold SS, hold FF
     - Own derates: setup SS, hold SS, hold FF
     - Slew misses
     - Changes
     - Router
   * - first (5_4)
     - 19:48
     - -29.9, -11.0, -26.7 ps
     - -20.1 (6 endpoints), none, -11.0 ps (13)
     - 69
     - 7 hold buffers, 250 repeaters on long nets, 2 repeaters on the partitions' trunk, 28 register-tree nets split; 312 cells new or resized
     - 19,069 to 0 in 54 min
   * - second (5_5)
     - 21:03
     - -27.6, -16.1, -28.9 ps
     - -6.6 (17), -2.2 (2), -13.0 ps (6)
     - 20
     - 5 capture clocks delayed, 74 hold buffers, 65 repeaters, 10 nets split; 175 cells
     - 19,404 to 0 in 55 min
   * - third (5_6)
     - 22:33
     - -25.5, -6.7, -22.6 ps
     - -12.4 (5), none, -6.9 ps (1)
     - 12
     - 24 hold buffers, 39 repeaters, 3 buffers on the ``fabric_clk`` port net (98.0 ps at its loads before) and 8 repeaters on scan output port nets, 2 nets split; 83 cells
     - 18,962 to 0 in 65 min
   * - fourth (5_7)
     - 23:57
     - -26.0, -3.2, -15.6 ps
     - -9.0 (32), none, -0.6 ps (1), as the swap stage timed it before its swaps
     - 1 (16 pins over 78 ps or, on the clock network, over 50 ps)
     - 6 hold buffers, 11 repeaters, the five test inputs moved 56 to 57 um along the north edge, 2 nets split; 35 cells
     - 19,378 to 0 in 63 min

The third round's worst setup endpoints are the stream slice's input registers (``u_stream_slice.out_data[416]`` at -12.4 ps) and one AXI address output; its one hold miss at FF is a scan input (``u_miss_arb/queue[761]`` SI, -6.9 ps). Flat timing of the third round at the slow corner, on a netlist written from its database in a scratch folder, gives setup -11.7 ps on 5 endpoints and hold +11.8 ps, and of the second round setup -6.9 ps and hold -2.2 ps at SS, close to the figures above.

The clock transition check on the first round's database (scratch, slow corner) found 43 of 20,531 clock-network pins over 50 ps: the worst are the inputs of new register-tree split buffers (``eco_csplit_279/A``, 102.6 ps), the fabric clock's root (``clkbuf_0_fabric_clk/A``, 98.7 ps, which the third round's port buffers then took on) and 4 register clock pins (worst 96.8 ps).

Flat timing on bad inputs
-------------------------

K2's final top did not exist yet, so the verdict of ``scripts/flat_timing.tcl`` was tried on a netlist written from the third round's database (``write_verilog`` in a scratch folder) with that round's SPEF, and C3's final partition. ``make flat-timing-bad-input TOP=`` that folder ran both bad inputs at the slow corner, and the target passed, because each run failed as it must:

.. code-block:: text

   FAIL flat_timing: slow corner, setup WNS -220.7 ps, hold WNS 11.8 ps, 12158 setup and 0 hold endpoints over
   Error: flat_timing.tcl, 191 flat_timing: 1 loaded nets without parasitics, such as stream_open$_SDFFE_PN0P_/QN

The first is the top's constraints with ``core_clk`` at 700 ps (``tests/cases/flat_timing/short_core_period.sed``), the second the top's SPEF without the first net that has more than one connection (``tests/cases/flat_timing/drop_net.py``). With the unchanged constraints the same netlist gave setup -11.7 ps on 5 endpoints, a real miss of that round, and the script failed on it too.

The first try of the second input showed that the script's reading of ``report_parasitic_annotation`` passed over what it could not read: the report's second section (``Found 0 partially unannotated drivers.``) was skipped, and a name that resolved to neither a pin nor a port counted as unloaded. The script now reads both sections, fails on a partially annotated driver, on a name that is neither a pin nor a port, on a count that differs from the names listed and on any other line, and prints how many unannotated drivers drive no net (the tree builder's dummy loads: 4,685 on K2's third round) or no load (47: unused input ports and cell outputs that nothing reads). Both runs above were made with the script as it is now.

After the fourth round, 1,503.7 um of the top's 12,662.8 um of clock trunk wire (11.9%) lies on M2 to M5, outside M6-M7, so ``clock-trunk-layers-mezdra_das`` fails on K2 as on E12 (14.7%).

The swap stage on the fourth round (5_8_eco_swap, 00:05 on 2026-12-28)
-----------------------------------------------------------------------

.. code-block:: text

   before: setup -9.0 ps (slow), hold 13.6 ps (slow) -0.6 ps (fast), 16 pins over 78.0 ps (clock 50.0 ps)
   setup round 1: 32 endpoints miss at the slow corner, 13 cells on their paths, 13 to a faster flavour
   setup round 2: 30 endpoints miss at the slow corner, and no cell on their paths can step to a faster flavour
   hold round 1: 1 endpoints miss at the fast corner, and no cell on their paths can step to a slower flavour
   after the setup and hold swaps: setup -9.0 ps (slow), hold 13.6 ps (slow) -0.6 ps (fast), 13 cells swapped
   after: setup -21.9 ps (slow), hold 8.4 ps (slow) -3.9 ps (fast), 13 pins over 78.0 ps (clock 50.0 ps), 19 cells swapped
   the swaps take setup_slow from -9.0 ps to -21.9 ps, hold_fast from -0.6 ps to -3.9 ps: 5 swaps of clock-network cells undone, leaving 14; now setup -9.0 ps (slow), hold 13.6 ps (slow) -0.6 ps (fast), 14 pins over 78.0 ps (clock 50.0 ps)

So the fourth round left setup -9.0 ps at SS on 32 endpoints and hold -0.6 ps at FF on one, and the swaps could not mend either. The 13 setup swaps, five of them hold buffers on the failing paths (``hold61716`` to ``hold65803``, BUFx2 from R to L), did not move the worst endpoint, whose path has no cell left with a faster flavour. The clock-driver swaps for the 50 ps clock limit moved clock arrivals and took setup to -21.9 ps, so the stage undid them, and 14 pins stay over their limits. The chain went on to the final stage with these misses, which K1 could not do. Like K1 (setup -10.5 ps, hold -3.9 ps at FF), the committed rounds do not bring this top to zero.

The final top (00:10 on 2026-12-28)
-----------------------------------

The final stage wrote the top's database, netlist and SPEF at 00:10 and 00:11, and ``make signoff`` went on to the GDS, the top's views and the two sign-off runs, which had not ended when this was recorded. ``scripts/corner_timing.tcl`` on the final database, in a scratch folder:

.. code-block:: text

   corner_timing: slow  setup     30 endpoints, worst -9.0 ps
   corner_timing:       -9.0  u_read_slice.out_data[35]$_DFFE_PP_/D
   corner_timing:       -6.4  u_read_slice.spare_data[26]$_DFFE_PP_/D
   corner_timing:       -6.2  u_read_slice.spare_data[27]$_DFFE_PP_/D
   corner_timing: slow  hold       0 endpoints, worst none ps
   corner_timing: fast  hold       1 endpoints, worst -0.6 ps
   corner_timing:       -0.6  u_fill_route/fill_data[634]$_DFFE_PP_/SI
   corner_timing: pins over the slew limit at the slow corner: 1

Every setup miss ends at the read slice's registers for the AXI read data, whose inputs also carry hold buffers for their minimum input delay of 0 ps (a known weakness, below in the README). The flow's own summary, with both corners in one session, reads setup -23.6 ps and hold -4.4 ps at SS and -15.6 ps at FF.

``scripts/clock_transition.tcl`` on the final database and SPEF at the slow corner, in a scratch folder (the fast corner was not run):

.. code-block:: text

   Kind                            Pins    Over  Worst ps  Worst pin
   buffer and inverter pins        5476      13    112.17  eco_csplit_312/A
   clock gate pins                 1122       1     57.07  u_fanout/_2566__clone4/GCLK
   das_head clock pins                8       0     43.37  u_head_5/core_clk
   port pins                          2       0     17.26  fabric_clk
   register clock pins            13979       0     48.62  u_fill_route/fill_data[312]$_DFFE_PP_/CLK
   FAIL clock_transition: mezdra_das slow corner, 14 of 20587 clock-network pins over 50 ps, worst 112.17 ps at eco_csplit_312/A

Every register clock pin is within 50 ps. The 14 pins over are the inputs of register-tree split buffers (``eco_csplit_312`` at 112.2 ps, ``eco_csplit_315`` at 74.1 ps), the partitions' trunk (the two arm repeaters at 66.7 and 66.5 ps, branch buffers 2 and 3 at 66.1 and 64.2 ps, the trunk buffer's input at 57.6 ps), the register tree's root branch (53.5 ps) and one clock gate's output net (57.1 ps). The ``fabric_clk`` port, 98.7 ps at its loads after the first round, is at 17.3 ps behind the third round's buffers.

The swap stage's undo step
--------------------------

K1's ``make signoff`` ended at the swap stage (``flow/tcl/eco_slew_swap.tcl``), which stopped with an error when a clock buffer's swap took hold at FF from -3.9 to -5.4 ps, so no final database was written. Before K2 reached that stage, the stage was changed to undo swaps instead: if the swaps leave setup at SS or hold at SS or FF worse than before and below 0, it undoes the swaps of clock-network cells, then, if that is not enough, every swap, and it fails only if the database without swaps times worse than before. The stage's inputs stamp holds the script, and the stage had not run in K2, so K2's top takes the new stage.

The undo steps were exercised in a scratch folder on the partition's routed database (C3's ``5_3_eco``) with ``tests/cases/eco_slew_swap/tight_hold.sdc``, which adds 12 ps of hold uncertainty, and with both slew limits at 12 ps, so that nearly every driver steps to a faster flavour:

.. code-block:: text

   before: setup 5.8 ps (slow), hold 12.7 ps (slow) -1.9 ps (fast), 146866 pins over 12 ps (clock 12 ps)
   after: setup 28.7 ps (slow), hold 1.9 ps (slow) -5.6 ps (fast), 138025 pins over 12 ps (clock 12 ps), 30981 cells swapped
   the swaps take hold_fast from -1.9 ps to -5.6 ps: 83 swaps of clock-network cells undone, leaving 30898; now setup 28.7 ps (slow), hold 3.5 ps (slow) -8.0 ps (fast), ...
   the swaps take hold_fast from -1.9 ps to -8.0 ps: 30898 swaps of all cells undone, leaving 0; now setup 5.8 ps (slow), hold 12.7 ps (slow) -1.9 ps (fast), ...

The stage then wrote an empty swap list and ended with rc 0. With the partition's own constraints and the same limits, hold at FF stayed at +6.4 ps and no swap was undone.

The third round's timing with each corner's own derates showed that the routed rounds can end with a few setup misses on paths whose cells still have faster flavours. Before K2 reached the swap stage, the stage was given two more steps, ahead of its slew swaps: the cells on the worst path of each endpoint that misses setup at SS step to their next faster flavour where their outputs keep 10 ps of hold slack at FF, and the cells on the worst path of each endpoint that misses hold at FF step to their next slower flavour where their outputs keep 25 ps of setup slack at SS, up to four rounds each, registers, clock gates, the partitions and the clock network aside. Tried in a scratch folder on the third round's database:

.. code-block:: text

   before: setup -12.4 ps (slow), hold 11.1 ps (slow) -6.9 ps (fast), 43 pins over 78.0 ps (clock 50.0 ps)
   setup round 1: 5 endpoints miss at the slow corner, 35 cells on their paths, 35 to a faster flavour
   setup round 2: no endpoint misses setup at the slow corner
   hold round 1: 1 endpoints miss at the fast corner, and no cell on their paths can step to a slower flavour
   after the setup and hold swaps: setup 0.1 ps (slow), hold 11.1 ps (slow) -6.9 ps (fast), 35 cells swapped
   after: setup 1.3 ps (slow), hold 0.8 ps (slow) -11.1 ps (fast), 21 pins over 78.0 ps (clock 50.0 ps), 46 cells swapped
   the swaps take hold_fast from -6.9 ps to -11.1 ps: 5 swaps of clock-network cells undone, leaving 41; now setup 0.1 ps (slow), hold 11.1 ps (slow) -6.9 ps (fast), 25 pins over 78.0 ps (clock 50.0 ps)

The setup swaps took setup from -12.4 ps to +0.1 ps. The one hold miss, a scan input fed straight from the register before it in the chain, has no cell on its path that can change flavour. The slew swaps of five clock buffers on the partitions' trunk and the register tree's root, for the 50 ps clock limit, took hold at FF to -11.1 ps and were undone, so those clock pins stay over 50 ps. The stage as committed gave these lines; a first try with other wording gave the same figures.

The sign-off runs of K2's final (F21, F22)
------------------------------------------

``make signoff`` went on at d0286da from the final stage: the GDS at 00:16, the top's views from 00:17 to 00:28 (LEF with 1,023 pins, a Liberty view at each corner with 1,556 timing arcs in the slow one, and the ``func`` and ``shift`` constraints), then ``signoff run`` at each level. The target runs the command without ``--record``, so neither run is in ``runs/signoff.csv``.

F21, ``signoff run signoff/das_head.toml`` on C3 (ended at 00:41):

.. code-block:: text

   SIGNOFF PASS das_head: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Setup +5.76 ps at SS, hold +24.7 ps at SS and IR drop 0.83% (VDD) and 1.35% (VSS), as in F20.

F22, ``signoff run signoff/mezdra_das.toml`` on K2's final (ended at 01:44):

.. code-block:: text

   SIGNOFF FAIL mezdra_das (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

The two failing checks say:

.. code-block:: text

   setup/func/SS   -0.00906 ns (at least 0), m_axi_arready to u_read_slice.out_data[35]$_DFFE_PP_/D; 30 of 29983 endpoints miss, by 0.08775 ns in all
   hold/func/FF    -0.000624 ns, u_fill_route/accepted_id[1]$_DFF_P_/QN to u_fill_route/fill_data[634]$_DFFE_PP_/SI (hold/shift/FF the same)
   slew/func/SS    1 pins over; worst eco_csplit_312/A 0.1122 ns (at most 0.08)   (0.1048 ns at TT, 0.1019 ns at FF, and the same in shift)

These are the misses that ``corner_timing.tcl`` read on the final database, to the tenth of a ps: the flow's timing with each corner's own derates agrees with sign-off's. Every other check passed, among them clocks (16 of 16 items; port skew at SS 40.2 ps against 45.45 ps, around a mean arrival of 588.5 ps), lvs, equiv, crossings, DRC (312 of 1,560 windows, 216,378 markers in 17 rules that stock blocks break too, 63 minutes), power (458.36 mW) and ir. The run took about 63 minutes, most of it in DRC.

The own checks on K2's final (``make -k own-checks``, run again at 04:06 on 2026-12-28 in the same build folder, since the machine stopped the first run of them before it ended):

.. code-block:: text

   FAIL clock_layers (das_head): trunk wire on M2, M3, M4, outside M5-M6
   FAIL clock_layers (mezdra_das): trunk wire on M2, M3, M4, M5, outside M6-M7
   PASS clock_transition: das_head slow corner, 0 of 8732 clock-network pins over 50 ps, worst 45.20 ps
   PASS clock_transition: das_head fast corner, 0 of 8732 clock-network pins over 50 ps, worst 36.07 ps
   FAIL clock_transition: mezdra_das slow corner, 14 of 20587 clock-network pins over 50 ps, worst 112.17 ps at eco_csplit_312/A
   FAIL clock_transition: mezdra_das fast corner, 6 of 20587 clock-network pins over 50 ps, worst 101.88 ps at eco_csplit_312/A
   reset four-state: PASS
   PASS slvt_share: das_head SLVT 2.2% of 48764 cells; mezdra_das SLVT 3.9% of 79688 cells, limit 32%
   PASS utilization_channels: widest channel 11.928 um, limit 12 um; spine 56.160 um
   PASS idle_power: das_head idle 2.541 mW is 1.0% of load 261.786 mW; block idle 11.925 mW is 4.2% of load 285.775 mW, limit 15%
   ir_total: PASS
   FAIL flat_timing: slow corner, setup WNS -9.1 ps, hold WNS 13.6 ps, 30 setup and 0 hold endpoints over
   PASS flat_timing: typical corner, setup WNS 122.9 ps, hold WNS 12.5 ps, 0 setup and 0 hold endpoints over
   FAIL flat_timing: fast corner, setup WNS 157.0 ps, hold WNS -0.6 ps, 0 setup and 1 hold endpoints over
   scan shift pass: das_head, 4 chains
   scan shift pass: mezdra_das, 4 chains (4,478, 4,478, 4,476 and 547 flops, 13,979 of 13,979 chained)
   UNIT BENCH PASS

Flat timing finds the same misses as sign-off, 30 setup endpoints at SS and the one hold endpoint at FF, so its verdict fails on real misses of the final top.

The last routed ECO (5_9_eco_patch) and the swaps once more (5_10_eco_swap)
---------------------------------------------------------------------------

Sign-off's three misses on the final lie on few pins, and each routed round of ``eco_route.tcl`` routes the whole top again from its guides, which moved the worst setup and hold figures by 3 to 6 ps from round to round. ``flow/tcl/eco_patch.tcl`` therefore plans buffers on those pins alone, on the swap stage's database (``5_8_eco_swap``) with its extracted parasitics and each corner's own derates, and takes the wires off only the nets whose pins change and those of the cells beside new ones. ``make`` ran its three steps (extraction, the edits with an incremental global route, the detailed route at 12 threads) between 05:02 and 06:52 on 2026-12-28, at f0ee3fb.

Why each edit:

* Setup: the 30 read-slice registers from ``m_axi_arready`` are clocked at 611 to 615 ps at SS (late derate) through ``clkbuf_leaf_63_core_clk_regs``, against a mean of 644.3 ps over the 13,432 registers on ``core_clk``, and their data path (214 ps) is all SLVT. Sign-off holds the registers at ports within 5% of the period of the mean, so a buffer beside each one's clock pin moves it towards the mean. Their launch paths keep 40 ps or more at SS, and their D pins 28.7 ps or more of hold at FF.
* Hold: the scan input ``u_fill_route/fill_data[634]`` SI at -0.6 ps at FF has 634 ps of setup room.
* Slew: ``eco_csplit_312/A`` stands 152.8 um from the register tree's root buffer ``clkbuf_regs_0_core_clk``. At SS the root buffer's output reaches it after 35.1 ps of wire at 112.2 ps of slew, and the buffer takes 47.7 ps more; the 62 registers below it had at least 9.6 ps of slack on either side (hold at FF on a path they launch).

The stage's report (``reports/5_9_eco_patch.rpt``), shortened:

.. code-block:: text

   before: setup -9.0 ps (slow, func); hold 13.6 ps (slow) -0.6 ps (fast), scan_en free
   BUFx2_ASAP7_75t_L (eco_skew_*) beside one pin, 5 of them: SS 10.2 to 24.1 ps, FF 9.9 to 22.5 ps
   BUFx2_ASAP7_75t_R (hold*) beside one pin, 400 of them: SS 10.7 to 46.9 ps, FF 10.3 to 43.8 ps
   clock eco_csplit_312/A: 112.2 ps at SS, 152.8 um from its driver; 62 registers below it, the least slack 9.6 ps: a repeater half way
   mean clock arrival of the 13432 registers on core_clk: 644.3 ps at SS
   skew u_read_slice.out_data[35]$_DFFE_PP_: setup -9.0 ps, launch 148.9 ps, hold 68.5 ps (slow) 35.5 ps (fast), clock 613.5 ps (at a port), 1 of 2 buffers in front of its clock pin
   skew u_response_slice.spare_valid$_SDFF_PP0_: setup 3.6 ps, launch 353.3 ps, hold 72.3 ps (slow) 46.4 ps (fast), clock 632.6 ps (at a port), no room
   hold u_fill_route/fill_data[634]$_DFFE_PP_/SI: hold -0.6 ps, setup 634.4 ps at SS, 1 buffers in front of it
   hold u_read_slice.spare_data[26]$_DFFE_PP_/SI: hold -7.5 ps, setup 789.0 ps at SS, 2 buffers in front of it
   edits: 125 buffers (crep 1 skew 56 hold 68)
   new cells moved by legalization: at most 2.2 um
   cells beside new ones: 345; nets whose wires come off: 737

56 registers got a capture-clock buffer (every endpoint under 5 ps at SS that had room, 55 of them in the read slice), and 68 hold buffers went in front of 4 scan inputs under 3 ps at FF and of the scan inputs of the delayed registers, whose hold the stage counts with the buffer's largest delay at FF (22.5 ps). The hold figures of a delayed register's scan input were first left out, since the stage's hold query keeps the worst 1,000 endpoints and those pins lay beyond them; the stage now reads every data pin of a delayed register. With 15 ps of room asked below the repeated clock pin, the stage failed as it must ("62 registers below it, the least slack 9.6 ps, under 15.0 ps"); the room is 8 ps, from the delays above (a repeater of about 27 ps and two wires of a quarter of the delay take about 75 ps where 82.8 ps stood).

The detailed route went through 553, 27, 22, 1, 1 and 0 violations in 47 minutes at 12 threads, and 0 antenna violations. Trunk wire below M6-M7 is 1,559.8 of 12,672.4 um (12.3%; 11.9% after the fourth round). ``scripts/corner_timing.tcl`` and ``scripts/clock_transition.tcl`` on the routed database and its SPEF, in a scratch folder:

.. code-block:: text

   corner_timing: slow  setup      1 endpoints, worst -3.6 ps
   corner_timing:       -3.6  u_response_slice.spare_valid$_SDFF_PP0_/D
   corner_timing: slow  hold       0 endpoints, worst none ps
   corner_timing: fast  hold       0 endpoints, worst none ps
   corner_timing: pins over the slew limit at the slow corner: 0
   FAIL clock_transition: mezdra_das slow corner, 13 of 20701 clock-network pins over 50 ps, worst 73.92 ps at eco_csplit_315/A
   FAIL clock_transition: mezdra_das fast corner, 6 of 20701 clock-network pins over 50 ps, worst 63.79 ps at eco_csplit_315/A

The read slice, the hold misses and ``eco_csplit_312`` are mended, and the repeater's input stands at 61.8 ps. The repeater took load off the root net, so the register tree is clocked a few ps earlier, and ``u_response_slice.spare_valid`` (from ``m_axi_rvalid``), at +3.6 ps before and left without a buffer since its clock would have passed the mean, fell to -3.6 ps. Its path (``input334``, three ``place*`` buffers, a hold buffer in R, an OR3 and an inverter) still had cells with faster flavours, so the chain runs the swap stage once more (``5_10_eco_swap``, at b48eafb):

.. code-block:: text

   before: setup -3.6 ps (slow), hold 6.6 ps (slow) 0.5 ps (fast), 13 pins over 78.0 ps (clock 50.0 ps)
   setup round 1: 1 endpoints miss at the slow corner, 4 cells on their paths, 4 to a faster flavour
   after the setup and hold swaps: setup 3.8 ps (slow), hold 6.6 ps (slow) 0.5 ps (fast), 4 cells swapped
   after: setup -7.3 ps (slow), hold 1.7 ps (slow) -0.7 ps (fast), 12 pins over 78.0 ps (clock 50.0 ps), 9 cells swapped
   the swaps take setup_slow from -3.6 ps to -7.3 ps, hold_fast from 0.5 ps to -0.7 ps: 5 swaps of clock-network cells undone, leaving 4; now setup 3.8 ps (slow), hold 6.6 ps (slow) 0.5 ps (fast), 13 pins over 78.0 ps (clock 50.0 ps)

So the database that the final stage reads times at setup +3.8 ps at SS and hold +6.6 ps at SS and +0.5 ps at FF with each corner's own derates, with no pin over the slew limit. The five clock drivers' swaps for the 50 ps clock limit (the port buffer, the partitions' trunk and branch buffer, the register tree's root and first branch) would again have moved clock arrivals, and were undone.

The new final top and its sign-off (F23, F24)
---------------------------------------------

``make HEAD_VIEW_SOURCE=6_final final-das_head final-mezdra_das`` and ``make views-mezdra_das`` at b48eafb made the final database from ``5_10_eco_swap`` at 07:17 on 2026-12-28, its GDS and the top's views (LEF with 1,023 pins, three Liberty views, the ``func`` and ``shift`` constraints) by 07:34. ``runs/mezdra_das_k2_route.png`` is that final database (``image.tcl`` with ``IMAGE_SOURCE=6_final``). The parts of ``make signoff`` then ran side by side rather than as the one target: ``signoff run signoff/das_head.toml`` and after it ``signoff run signoff/mezdra_das.toml``, beside the own checks that do not read the sign-off folders, and ``make idle-power ir-total`` after both.

F23, the partition (07:34 to 07:53):

.. code-block:: text

   SIGNOFF PASS das_head: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

F24, the top (07:53 to 08:57):

.. code-block:: text

   SIGNOFF PASS mezdra_das: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures:

.. code-block:: text

   setup/func/SS   0.003714 ns, m_axi_rdata[97] to u_response_slice.out_data[104]$_DFFE_PP_/D
   output_setup/func/SS 0.010611 ns, u_read_slice.out_data[9]$_DFFE_PP_/QN to m_axi_araddr[4]
   hold/func/SS    0.006584 ns, u_core_ctrl/status_error_count[1]$_SDFFE_PP0P_/QN to u_cfg_cdc/status_snapshot[65]$_DFFE_PP_/D
   hold/func/FF    0.000492 ns, u_core_ctrl/cfg_height[41]$_SDFFE_PN0P_/QN to u_collect/slot[1455]$_DFFE_PP_/SI (shift the same)
   slew/func/SS    0 pins over; worst place39155/A 0.07613 ns (at most 0.08)
   port_skew/func/SS/core_clk 0.040022 ns (at most 0.04545), mean 0.5883; 0 of 1719 port registers over
   slew/func/TT (clock pins) 40.261 ps (at most 50); 0 of 13979 pins over
   ir drop/VDD 0.72043 %, drop/VSS 0.73257 % (at most 1.5)
   drc: the deck ran on 312 of the die's 1560 windows; 216402 markers lie in 17 rules that stock blocks break too
   lvs: 0 shorts, 0 of 82156 nets open
   mutants: 29 of 30 caught, control 20 of 20
   power 458.45 mW, 79,813 placed cells, 11,278.8 um2 of cells

Hold at FF is +0.49 ps, on a scan input that the ECO did not touch; the flow's own-derate timing read +0.5 ps, and flat timing +0.5 ps.

The own checks on the new final:

.. code-block:: text

   FAIL clock_layers (das_head): trunk wire on M2, M3, M4, outside M5-M6
   FAIL clock_layers (mezdra_das): trunk wire on M2, M3, M4, M5, outside M6-M7      (1,559.8 of 12,672.4 um, 12.3%)
   PASS clock_transition: das_head slow corner, 0 of 8732 clock-network pins over 50 ps, worst 45.20 ps
   PASS clock_transition: das_head fast corner, 0 of 8732 clock-network pins over 50 ps, worst 36.07 ps
   FAIL clock_transition: mezdra_das slow corner, 13 of 20701 clock-network pins over 50 ps, worst 73.92 ps at eco_csplit_315/A
   FAIL clock_transition: mezdra_das fast corner, 6 of 20701 clock-network pins over 50 ps, worst 63.79 ps at eco_csplit_315/A
   reset four-state: PASS
   scan shift pass: das_head, 4 chains
   scan shift pass: mezdra_das, 4 chains
   PASS slvt_share: das_head SLVT 2.2% of 48764 cells; mezdra_das SLVT 3.9% of 79813 cells, limit 32%
   PASS utilization_channels: widest channel 11.928 um, limit 12 um; spine 56.160 um
   PASS flat_timing: slow corner, setup WNS 3.7 ps, hold WNS 6.6 ps, 0 setup and 0 hold endpoints over
   PASS flat_timing: typical corner, setup WNS 130.8 ps, hold WNS 12.5 ps, 0 setup and 0 hold endpoints over
   PASS flat_timing: fast corner, setup WNS 162.9 ps, hold WNS 0.5 ps, 0 setup and 0 hold endpoints over
   UNIT BENCH PASS
   PASS idle_power: das_head idle 2.541 mW is 1.0% of load 261.786 mW; block idle 12.016 mW is 4.2% of load 285.867 mW, limit 15%
   ir_total: PASS (both levels together at most 2.08% against 3%)

``make flat-timing-bad-input`` on this final (not a scratch netlist) passed, since both bad inputs failed as they must: ``FAIL flat_timing: slow corner, setup WNS -205.3 ps, hold WNS 6.6 ps, 11948 setup and 0 hold endpoints over`` with ``core_clk`` at 700 ps, and ``1 loaded nets without parasitics, such as stream_open$_SDFFE_PN0P_/QN`` with the SPEF short of one net.

So both levels of the current RTL are signed off, and flat timing passes at every corner. The own checks that fail are the two clock trunk layer checks and the top's clock transition, each with its row in ``signoff/pending``.
