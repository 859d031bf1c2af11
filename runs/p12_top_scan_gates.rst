Run P12: the top with the partitions' chains gated by scan_en and 30 ps more hold at the partitions' inputs
===========================================================================================================

What changed
------------

Run P12 builds the top from synthesis to GDS with two changes against run P9, each for a finding of the runs before it:

* RTL (commit 71a606d): the partitions' scan chains pass the top through an AND with ``scan_en`` at each end. In sign-off run F6 the scan feedthroughs were the worst setup misses, -95.6 ps from ``head_scan_in[18]`` to ``u_head_4/scan_in[2]`` and -38.2 ps from ``u_head_4/scan_out[3]`` to ``head_scan_out[19]``, 18 of the 69 failing endpoints. The ports are static in func, and the case analysis on ``scan_en`` now leaves them no path there.
* Clock-tree stage (commit 98c3a27): 30 ps of extra hold uncertainty at the partitions' clock pins before the hold repair, so that the spine's paths into the partitions get the hold that flat timing found missing (run X1: -16.7 ps at the fast corner where the views showed +14.2 ps).

Everything else is P9's: floorplan, grid, scan stitching, placement, tree, routes, ECO and final scripts. The partition is the one of run C2. The stages ran in a scratch build folder with the files of commit 98c3a27, each by the command of its Makefile recipe, at 8 threads, from 05:19 to 08:42 (synthesis 3 min, floorplan to placement 31 min, clock tree 11 min, global route 54 min, detailed route 1 h 29 min, ECO 6 min, final and GDS 8 min). The result then became the build's top, with its input stamps written again by hand.

Results by stage
----------------

Flow figures at SS (setup) and FF (hold), in ps; the flow's hold is taken with ``scan_en`` free, so it includes the shift paths.

.. list-table::
   :header-rows: 1

   * - Stage
     - P12
     - P9
   * - synthesis, cells
     - 45,666
     - 45,536
   * - placement, setup with ideal clocks
     - -13.6 (4 endpoints)
     - -63.4
   * - clock tree, setup
     - -34.2, TNS -1,171.0, 152 endpoints
     - -32.6, TNS -1,965.8, 214 endpoints
   * - clock tree, hold at FF and hold buffers
     - -3.8, 9,865 buffers
     - -1.5, 8,796 buffers
   * - global route, setup
     - -116.5, TNS -7,530.3, 416 endpoints
     - -220.0, TNS -11,315.4, 382 endpoints
   * - global route, hold at FF
     - -16.0 on 314 endpoints; repair stopped at its cap after 411 buffers
     - -11.5 on 757 endpoints
   * - global route overflow and slew
     - 0, 155 pins
     - 0, 137 pins
   * - detailed route
     - 0 violations (17,245 in the first pass), 1 h 29 min
     - 0 violations, 1 h 7 min
   * - extracted, setup
     - -117.9, TNS -6,350.1, 327 endpoints
     - -138.1, TNS -8,480.2, 333 endpoints
   * - extracted, hold at SS and FF
     - -5.7 and -29.9, 118 endpoints
     - +3.2 and -7.1, 63 endpoints
   * - ECO by threshold-voltage swaps
     - 1,020 cells for setup, 79 for slew
     - see ``p9_top_result_fifo.rst``
   * - final, setup
     - -11.3, TNS -41.5, 6 endpoints
     - -98.9, TNS -2,090.3, 142 endpoints
   * - final, hold at SS and FF
     - -8.6 and -29.9, 59 endpoints
     - +3.2 and -7.1, 58 endpoints
   * - final, slew
     - 139 pins
     - 138 pins
   * - clock trunk wire below M6
     - 1,437.7 of 11,766.2 um (12.2%)
     - 1,440 of 10,167 um (14%)

After the detailed route the worst setup path ran from ``u_core_ctrl/cfg_enable`` through a hold buffer and a chain of ten slew and wire buffers to the enables of ``u_sample_in``'s cloned clock gates (-117.9 ps); in P9 sign-off gave the same enables +59.5 ps. The ECO's swaps took it and the rest to -11.3 ps. The worst hold, -29.9 ps, is a scan link into ``u_core_ctrl/cfg_base[52]``, one that the global route's hold repair left when it reached its cap of 0.5% more cells. Why this link got worse against P9 was not analysed.

Sign-off run F8
---------------

``signoff run signoff/mezdra_das.toml --record -j 6 --only`` every check but ``drc`` and ``mutants``, at commit 4dd3ac2 on P12's final database, took about 25 minutes. DRC was left for a run of its own, F8b (``--only drc -j 12``, 51 minutes), which passes: the GDS holds every wire, via, pin and cell of the database, and the deck's 155,914 markers on 312 of the 1,560 windows lie in 17 rules that stock blocks break too; the mutants at this RTL ran in the CI dry run of b7bbe26 (28 of 30 and 20 of 20). The verdict::

  SIGNOFF FAIL mezdra_das (not signed off): 9 passed; failed: gatesim, equiv, structure, crossings, grid,
  power, lvs, corners, parasitics, sdc, constrained, exceptions, record; open: rtl, ir, slack, clocks,
  electrical, levels; not applicable: antenna; not run: mutants, frozen, drc, rebuilt, faults

Every failed check failed only on its stale pending row; structure and crossings now pass every item. The open ones:

* slack: setup/func/SS -4.0 ps on 2 of 30,003 endpoints (``u_core_ctrl/cfg_enable`` to the enables of ``u_sample_in/_4184__clone2`` and ``clone3``); hold/func/FF and hold/shift/FF -14.3 ps on 3 endpoints, scan links into ``u_core_ctrl/cfg_base[52]``, ``[49]`` and ``[83]``. The scan feedthroughs, F6's worst, are gone. The partitions' inputs keep +25.1 ps of hold with the views (+14.2 ps in F6), the AXI inputs +10.4 ps.
* electrical: 139 pins over the slew limit at SS, 82 at TT, 83 at FF; worst ``wire68634/A`` at 587.4 ps.
* clocks: clock-pin slew at TT 67.8 ps at ``u_collect/read_pointer[1]``, 4 of 13,989 pins.
* rtl: the same 7 cycle-0 differences at the merged last flag as in F6.
* ir: 4.49% on VDD and 4.06% on VSS at ``u_head_3``, the same as F6b; the grid is P9's.
* levels: ``build/signoff/das_head/report.json says PASS, but changed since: rtl/mezdra_das.sv``. The partition's bench is the top's, so its run must follow any change of the top's RTL. Run F9 repeated it at commit 4dd3ac2 (``signoff run signoff/das_head.toml --record -j 8``, 23 minutes): ``SIGNOFF PASS das_head: 27 passed``. The top's ``levels`` check, run alone afterwards, passes its item.

Flat timing of P12 (run X2)
---------------------------

``make flat-timing`` on P12's and C2's final netlists, with the script of commit b7bbe26:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - slow
     - -39.1 ps, 259 endpoints: 257 at the port slices and the 2 enables that F8 finds
     - +18.7 ps
   * - typical
     - +104.8 ps
     - +14.7 ps
   * - fast
     - +144.4 ps
     - -14.3 ps, 62 endpoints: the 3 scan links of F8, 52 edge registers of ``u_head_2`` and ``u_head_3`` down to -7.3 ps, 7 ``m_axis_tdata`` outputs down to -1.4 ps

The partitions' edge registers improved from -16.7 ps on 82 endpoints (run X1) to -7.3 ps on 52 with the 30 ps margin; the views still show them about 30 ps better than flat.

Own checks on P12
-----------------

Scan shift passes through the four chains (4,481, 4,481, 4,480 and 547 flops); SLVT is 3.4% of 74,905 cells; the block's idle power is 11.700 mW, 4.1% of its 285.121 mW load; 12.2% of the clock trunk wire lies below M6; the drop of both levels together is 5.32% on VDD and 5.41% on VSS (``make ir-total`` on F8 and the partition's drop of F4 and F7).

What followed
-------------

P12 became the build's top, and ``runs/mezdra_das_route.png`` is now its routed picture (``image.tcl`` with ``IMAGE_SOURCE=6_final``), in place of P9's. What it leaves open is listed in ``signoff/pending`` and in the README: two setup and three hold endpoints for a scripted ECO, the slew misses, the clock-pin slew, the last flag in the RTL and the top's grid.
