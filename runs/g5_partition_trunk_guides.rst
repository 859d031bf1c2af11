Run G5: the partition's clock trunk below M5-M6, and its guides lifted
======================================================================

The specification puts the partition's clock trunk on M5-M6 above the last buffer level. The partition of run K1 has 156.0 um of its 4,957.1 um of trunk wire (3.1%) on M2 to M4 after the detailed route: 139.4 um on M4, 15.4 um on M3 and 1.2 um on M2. G5 reads where that wire lies and why, in scratch sessions on K1's databases at commit 4684dba's flow. Nothing was written back into K1's build.

Where the low wire lies
-----------------------

A scratch copy of ``scripts/clock_layers.tcl`` listed every trunk wire segment below M5 that lies more than 1 um from the net's pins, on K1's final partition. The 108 segments lie in 57 nets. Four nets carry 100 um of the 156 um:

- ``delaynet_4_core_clk``: 41.0 um;
- ``clknet_1_1__leaf_u_reorder/_06222_``: 27.8 um;
- ``clknet_5_27__leaf_g_bank[0].u_bank.clk_regs``: 16.3 um;
- ``delaynet_2_core_clk``: 14.9 um.

78 of the 108 segments, 121.7 um, lie between y = 88 and 115 um, in the northern quarter of the 117.72 um partition. That band is the partition's side to the spine, and it holds 478 port pins on M5 along the north edge, with the clock pin and the root clock gate among them. The macros end at y = 50.5 um.

The global route already puts most of the low wire there. The clock layer report on K1's global-route database, which reads the guides, gives 107.7 um on M4 and 3.4 um on M3. The detailed route adds about 45 um, mostly short pieces.

Global route again, from K1's clock-tree database
--------------------------------------------------

Each probe read ``4_cts.odb`` and set the flow's layer ranges and adjustments. It then ran ``pin_access`` and ``global_route`` alone, with no repair, and the clock layer report on the guides. Each took one thread.

.. list-table::
   :header-rows: 1

   * - Global route
     - M3 guide (um)
     - M4 guide (um)
     - Report
   * - flow settings (M5 and M6 at the platform's 0.25)
     - 3.4
     - 107.7
     - FAIL
   * - M5 and M6 adjustment 0.10
     - 0
     - 57.6
     - FAIL

The first probe gave the flow's own figures, so the global route repeats. A smaller reservation on M5 and M6 halves the low guide but does not remove it.

Guides lifted
-------------

``flow/tcl/lift_trunk_guides.tcl`` takes every wire guide of a trunk net below M5 that spans more than one gcell. It puts the guide on the lowest trunk layer of the same direction: M6 for M2 and M4, M5 for M3. At each end it leaves a stack of one-gcell guides from the old layer up to the new one. On K1's global-route database it lifted 47 guides, 123.1 um. The clock layer report on the result then passes: all trunk guide lies on M5-M6. The committed file was run again on the same database and gave the same count and length. The step is not part of the build: no stage calls it yet.

The detailed route of the lifted database runs with the flow's ``route_detail.tcl`` at 3 threads, beside K1's top. It began at 20:15 on 2026-12-26. Its first pass ended with 10,661 violations, where K1's partition had 10,531 and C2 10,570. When this record was written, it had not ended. So it is not known yet whether the detailed route keeps the trunk on M5-M6 and ends clean.

What G5 does not show
---------------------

* The top's trunk: there, G4 found the M6 stripe pairs filling whole gcell rows in the spine. Lifting an M4 guide onto M6 in such a row leaves the detailed router no track there, so the lift alone is not expected to serve the top. That was not tried.
* Timing: a trunk on M5-M6 changes the partition's insertion delay, and with it the views and the top's tree. No timing was read in G5.
