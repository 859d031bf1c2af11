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

The detailed route of the lifted database ran with the flow's ``route_detail.tcl`` at 3 threads, beside K1's top, from 20:15 to 00:11 on 2026-12-26. Its passes went 10,661, 1,489, 971, 32, 6, 6 and 0 violations (K1's partition: 10,531, 1,414, 935, 27, 7, 7 and 0), and the stage passed its antenna check. The clock layer report on the routed database:

.. code-block:: text

   Clock trunk wire of das_head, 216 nets, from the detailed route (um)
   Layer       Trunk  Pin access  Assigned
   M2           2.13       51.17  no
   M3          12.68      135.19  no
   M4          47.51      137.92  no
   M5        2465.05      100.72  yes
   M6        2439.65       37.10  yes
   clock_layers: FAIL, trunk wire on M2, M3, M4, outside M5-M6

The low trunk wire falls from 156.0 um (3.1%) to 62.3 um (1.25%), but it is not gone. The scratch listing finds 83 segments, none longer than 5.5 um. 26.7 um of them lie in the northern band. None of them follows a lifted guide, so the detailed router lays these short pieces itself, beside the guides' ends and the via stacks.

The stage's own timing summary, with both corners in one session as in every flow stage, against K1's partition at the same stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - K1, 5_2_route
     - G5, 5_2_route
   * - setup WNS, slow
     - -13.6 ps
     - -13.6 ps
   * - setup TNS, slow
     - -28.8 ps (7 endpoints)
     - -31.2 ps (8 endpoints)
   * - hold WNS, slow
     - +18.6 ps
     - +12.5 ps
   * - hold WNS, fast
     - +6.3 ps
     - +3.8 ps

The partition's ECO stage follows this stage in the chain and repairs the setup misses, and sign-off judges its result. G5 ran neither.

What G5 does not show
---------------------

* The top's trunk: there, G4 found the M6 stripe pairs filling whole gcell rows in the spine. Lifting an M4 guide onto M6 in such a row leaves the detailed router no track there, so the lift alone is not expected to serve the top. That was not tried.
* Sign-off timing: a trunk on M5-M6 changes the partition's insertion delay, and with it the views and the top's tree. Only the stage's own figures above were read.
* A way to the last 62 um: the detailed router's short pieces were not traced further.
