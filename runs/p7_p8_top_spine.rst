P7 and P8: the top's scan chains by clock leaf, and a taller spine
==================================================================

Run P6 left the top with three problems after its clock tree: setup misses at the enables of the read slice's clock gates, hold on nearly every scan link, and a global route that never converged. P7 rebuilt the top from synthesis at commit 7b517dc with the 40 um spine of the plan. P8 took P7's synthesis into a 56 um spine, with the scripts of commit ddf6246 (synthesis does not read the spine height). Both ran at eight threads. Two scratch runs on P6's placement decided the changes: R1 (clock-tree stage with the first chain reordering) and G1 (global route of R1's database with the clock non-default rules taken off, five passes, congestion allowed, no pin access).

Clock gates on the port-ready slices
------------------------------------

In P6 the read slice's gates were clocked 260 ps ahead of their registers, and their enable came from ``m_axi_arready`` at 500 ps into the cycle::

    _6441_/ENA (ICGx4_ASAP7_75t_L)       1167.29 1288.01 -120.72 (VIOLATED)

Synthesis now leaves the read and result slices without clock gates (``CLOCK_GATE_EXCLUDE``), so their load enable is a select in front of D. The top grew from 45,392 to 46,409 cells, and placement came out at -3.1 ps (P7). The slices' registers were already clocked on every idle cycle, since an empty slice loads each cycle, so idle power loses nothing.

Scan chains by clock leaf
-------------------------

Scan insertion stitches by location before any tree exists, so chain neighbours hang on different leaves of a 600 ps tree, and the derate on the branches they don't share opens a hold window on almost every link. ``flow/tcl/scan_reorder.tcl`` now takes each chain leaf by leaf after the tree. The first version ordered the leaves by their flops' mean place in the old chain, which made the links 93.5 mm long in all against 37.3 mm (R1), so the committed one goes to the nearest leaf each time and ends on the chain's old last flop. From the clock-tree stage's report of P7::

    chain 0: 4480 flops on 434 leaves, steps between leaves 3261 before, 433 after, links 15630 um before, 12917 um after
    chain 1: 4480 flops on 453 leaves, steps between leaves 3228 before, 452 after, links 13096 um before, 14233 um after
    chain 2: 4480 flops on 414 leaves, steps between leaves 3123 before, 413 after, links 8322 um before, 10173 um after
    chain 3: 547 flops on 45 leaves, steps between leaves 265 before, 44 after, links 1097 um before, 1061 um after

Buffers removed through the database alone crashed the next ``repair_design`` (signal 11 in ``findFlatDbNet``), so the buffers that lose their loads are removed with ``remove_buffers``. In R1 the split gates' enable nets kept up to 919 ps of slew because the repair after splitting had no wire parasitics; it now has them.

The spine
---------

G1 overflowed on the horizontal layers, most of it along the middle of the spine::

    M2              614151        239295           38.96%             4 /  0 / 2543
    M4              876174        398002           45.42%             5 /  1 / 4428
    M6              553412        221529           40.03%             4 /  1 / 2878
    Total          4401060       1388036           31.54%            16 / 12 / 10276

Of that, 5,051 was in the spine (3,100 between x = 200 and 250 um, where the fill bus, the misses and the result chain cross), and about 3,800 on tiles over the partitions, where no horizontal layer is free, from nets pushed out of the spine. The spine's rows held cells at 60 to 69% of their area from x = 50 to 350 um. The plan sized the spine for 16,000 cells, and the top has 46,401 of its own. P7's global route of its own database (rules on the root nets only) ran 29 passes, took one rule off, started again from the first pass, and was stopped.

In P8 the spine is 56 um tall and the die 510.95 by 295.92 um. With the clock rules taken off before the route, the global route converged in ten passes in 3 min 15 s::

    M2              775874        255538           32.94%             0 /  0 /  0
    M4             1091456        355966           32.61%             0 /  0 /  0
    M6              684247        167759           24.52%             0 /  0 /  0
    Total          5495311       1223186           22.26%             0 /  0 /  0

The rest of P8's global-route stage was run twice. In the first, the repair on routed parasitics legalized its own new buffers with the legalizer's default reach of about 27 um, and 23 long-wire buffers over the partitions found no row (DPL-0036). In the second, the repair was estimated from placement (388 slew violations, 694 buffers) and legalized as in placement, and the incremental route then crashed in legalization (signal 11 in ``addDirtyNet``). The committed stage therefore routes the design again from scratch after each repair at a level with partitions. In the third run the second route also ended with no overflow (22.29% of the resources in use). Setup repair on routed parasitics started at -175.5 ps (``head_scan_out[6]``, a partition's scan output timed in func) and ended at -88.8 ps, TNS -11,302.8 ps. Hold repair found 2,408 endpoints and stood at -4.9 ps and TNS -67.8 ps from its 730th pass on. It was stopped after 1,400 passes without further gain, so the stage has no database or report. The endpoints left are the response slice's spare entry, behind the AXI read data inputs.

A completed 40 um route without the clock rules was not run (a 30-pass route of G1's database was stopped after about 22 passes), so P8 does not show by itself how much of the convergence is the spine's.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - P6
     - P7 (40 um)
     - P8 (56 um)
   * - Synthesis
     - cells of the top
     - 45,392
     - 46,409
     - as P7
   * - Placement, ideal clocks
     - setup WNS / TNS (ps)
     - -9.0 / -17.8
     - -3.1 / -17.0
     - -33.8 / -105.2
   * - Clock tree
     - setup WNS / TNS (ps)
     - -120.7 / -996.4
     - -63.0 / -2,857.8
     - -78.1 / -13,086.0
   * -
     - setup endpoints over
     - 93
     - 233
     - 400
   * -
     - hold endpoints before repair
     - 14,263
     - 7,740
     - 7,747
   * -
     - hold buffers
     - 16,416
     - 10,987
     - 10,011
   * -
     - hold WNS slow / fast (ps)
     - -103.7 / -81.2
     - -6.0 / +0.4
     - +1.6 / -2.4
   * -
     - slew violations
     - 1,403
     - 217
     - 250
   * - Global route
     - overflow
     - stopped
     - stopped
     - 0

The ``utilization`` of the stage reports (87.5% in P6) counts the partitions' area and is not the fill of the top's rows, as P6's record took it to be.

The setup misses after the tree are now the result slice's data registers, behind ``m_axis_tready``. Its path carries three hold buffers (104 ps) and a chain of five fanout buffers (250 ps) to the 260 selects::

    m_axis_tready (in) -> input333 -> place50211 -> _4683_ (NOR2) -> hold56910 -> hold56947 -> hold58553
      -> place48186 -> place48183 -> place48182 -> place48181 -> place48180 -> _5170_ -> out_data[201]/D   -63.03 ps

Open
----

* The end of P8's global-route stage: its hold repair stalled at -4.9 ps on the response slice's spare entry and was stopped, so the final repair and route, antennas, detailed route, GDS and sign-off are not done.
* The result slice's ready path: a buffer tree in place of the chain, and the hold buffers moved off the shared part of the net.
* ``u_head_7/scan_in[1]`` misses by 38.7 ps in func, a top feedthrough from ``head_scan_in`` to the partition.
