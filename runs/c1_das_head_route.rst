C1: partition clock tree, global and detailed route
===================================================

The four-lane partition of run P3 went through the clock tree, global route and detailed route with the stages of commit e6525cf, at eight threads. The clock tree stage ran with an earlier revision of ``flow/tcl/cts.tcl`` than the committed one: the file was changed while the stage was running, before the commit, so the committed script has not yet built this tree itself. Figures are from ``reports/4_cts_summary.rpt``, ``reports/5_1_grt_summary.rpt``, ``reports/5_1_grt_clock.rpt`` and ``logs/5_1_grt.log``. Setup is at the slow corner, hold at the slow and fast corners, in func.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS, slow / fast (ps)
     - Hold endpoints
     - Area (um2)
     - Other
   * - Placement (P3)
     - -26.9
     - -407.6
     -
     -
     - 8,727
     - ideal clocks
   * - Clock tree
     - -99.4
     - -1,014.1
     - +10.5 / -10.0
     - 28
     - 9,564
     - 30 slew violators
   * - Global route
     - -36.9
     - -563.8
     - +11.4 / -26.6
     - 52
     - 9,577
     - overflow 0, no antenna violation, no slew violator

Global route used 52% of M2, 50% of M3, 25% of M4, 17% of M5 and 10% of M6, with no overflow on any layer. The clock tree spans 325 to 501 ps of latency at the slow corner (176 ps of skew). The latest registers are the ungated edge registers (``smp_data_edge``), which the tree builder balanced past the gated ones. Their input paths hold both the setup misses after the tree (``smp_data_edge[17]`` at -99.4 ps) and the hold misses after global route (``smp_data_edge[1]`` at -26.6 ps at the fast corner), because the port budgets count from the registers' mean arrival. After global route the worst setup endpoints are ``u_corner_weight/corner_weight[29]`` (-36.9 ps) and the fill edge registers (``fill_data_edge[50]``, -30.2 ps).

Found in the first runs of these stages, on the eight-lane partition and on this one, and not yet fixed:

* The root clock gate (ICGx1) drives a long net to the first tree buffer, whose input sees 101 ps of slew at the slow corner against the 50 ps clock limit. A larger gate or a buffer beside it would fix this.
* The root gate is clocked at about 80 ps while the registers sit near 500 ps, so its clock-gating check is about 430 ps tighter than at placement.
* Placement buffers ``scan_en`` as a chain of about 60 buffers (2.6 ns at the slow corner). Setup is therefore repaired with ``scan_en`` held at 0, and hold with it free.
* With both corners in one session, hold at the fast corner is repaired against the slow corner's late derate, which over-repairs it.

Detailed route started from this database. Its result is recorded below once it ends.
