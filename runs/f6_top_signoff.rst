Runs F6 and F7: the top's first whole sign-off run, on run P9's final database, and the partition's again
==========================================================================================================

What was run
------------

* F6: ``signoff run signoff/mezdra_das.toml --record -j 4`` (signoff 1.6d) at commit 0c94ae9, every check, both modes and every corner, on the top's final database, GDS and netlist of run P9. It took 2 h 30 min; its DRC alone ran 2 h 30 min, its mutants 1 h 33 min.
* F7: ``signoff run signoff/das_head.toml --record -j 2`` at the same commit, on the partition's final database of run C2, which run F4 passed. It ran beside F6 and took 66 minutes.
* F6b: ``signoff run signoff/mezdra_das.toml --only power,ir`` at commit b7bbe26 after F7, because F6's power and drop were taken while F7 had emptied the partition's sign-off folder, so the partitions drew no power in them.

F7 ends ``SIGNOFF PASS das_head: 27 passed``, as F4 did. Its figures equal F4's except the bench windows, which moved by 12 ns since the result slice became a FIFO (``bench_load_start_ns`` 1850 to 1862), and the partition's power on them, 55.08 to 55.10 mW.

F6, check by check
------------------

The command's verdict::

  SIGNOFF FAIL mezdra_das (not signed off): 10 passed; failed: gatesim, equiv, grid, power, ir, drc,
  lvs, corners, parasitics, sdc, constrained, exceptions, record; open: rtl, structure, crossings, slack,
  clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

Every check that failed did so only because its pending row had nothing left to hold: their items all pass. The open checks have real failures, each under its pending row.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Items that failed, and why
   * - lock, size, placement, design, coverage, macros, bench, routing, mutants
     - pass
     - Coverage and mutants as in CI. The mutants' two survivors are the ones listed in the README: the apply request stuck at 0 in the acknowledge (``rtl/das_cfg_cdc.sv`` line 171) and the partition clock gate's enable held at 1.
   * - equiv, gatesim, grid, lvs, corners, parasitics, sdc, constrained, exceptions, power
     - pass, failing only on their pending rows
     - Their stale rows (``no final netlist yet`` and the like) are removed. ``equiv`` proves every compare point with ``scan_en`` at 0. ``gatesim`` runs every test on the final netlist, with the partitions' RTL, from random and all-ones start states.
   * - structure
     - open
     - 1 constant output (``ahb_hresp``) and 7 unread inputs (``ahb_haddr[1:0]``, ``ahb_hsize``, ``ahb_htrans[0]``, ``m_axi_rlast``) were not listed. The interface gives all of them: word accesses only, HTRANS[1] alone, RLAST not checked, HRESP always OKAY. They are listed under ``[[allow]]`` since commit 2709d49, and ``--only structure`` then passes on the same netlist.
   * - crossings
     - open
     - 383 crossings had no ``[[crossing]]`` entry: both reset synchronizers, the apply and status handshakes' four synchronizers, and the snapshots that they qualify. With the four entries of commit 2709d49 (reset, synchroniser, and two qualified), ``--only crossings`` passes every item on the same netlist.
   * - rtl
     - open
     - 7 differences from the RTL in 64 random runs, all in cycle 0, at ``u_head_1`` to ``u_head_7``'s ``smp_data[46]``, the query's last flag. The flag is the same for every head, and synthesis keeps one register for the eight that the RTL writes in ``das_addr_gen`` (``out_point[46]`` drives the other seven heads' bits through buffers). The random runs start the RTL's other seven copies apart from it. From cycle 1 on the two agree. 139 compare points rest on the random runs.
   * - slack
     - open
     - setup/func/SS -95.6 ps, 64 of 30,035 endpoints, and output_setup/func/SS -38.2 ps, 5 of 370. The misses: the scan feedthroughs ``head_scan_in`` to a partition's ``scan_in`` (14, worst -95.6 ps) and a partition's ``scan_out`` to ``head_scan_out`` (4, -38.2 ps), and the AXI slices' inputs, ``m_axi_rdata`` into the response slice (34, -15.4 ps), ``m_axi_arready`` into the read slice (12, -10.0 ps), ``m_axi_rid`` and ``m_axi_rvalid`` (-2.3 and -1.1 ps). Every hold item passes: the worst is +4.4 ps at FF. The flow's own hold of -7.1 ps at the fast corner (run P9) is not seen by sign-off.
   * - electrical
     - open
     - 138 pins over the 80 ps slew limit at SS, 71 at TT and 60 at FF, in both modes; worst ``wire67492/A`` at 378.7 ps. The worst net is 117 um of M2 in the spine (``wire67493`` to ``wire67492``), whose repeater stands in the channel at x = 131 um.
   * - clocks
     - open
     - Clock-pin slew at TT 96.3 ps (limit 50) at ``u_fabric_reset_sync/stage1``, 2 of 13,989 clock pins.
   * - ir
     - fails only on its pending row in F6; open in F6b
     - F6: 0.45% on VDD without the partitions' power. F6b, with each partition at the 55.1 mW of its own run (458.1 mW in all): 4.49% on VDD (31.4 mV at ``u_head_3``) and 4.06% on VSS (28.4 mV), against 1.5%. The top's supplies are fed ideally over their 26 M9 pin shapes. All eight partitions see 25 to 31 mV, so the drop lies between the M9 straps and the partitions' M6 pins, through the top's M7 straps (0.544 um at a 20 um pitch) over each partition. Not analysed further.
   * - drc
     - pass, failing only on its pending row
     - The GDS holds every wire, via, pin and cell of the database. The deck ran its 258 rules on 312 of the die's 1,560 windows, which the command draws; the 155,116 markers lie in 16 rules that stock blocks break too, which it does not judge.
   * - levels
     - open
     - ``das_head: no run of its own has judged this GDS``. F7 was still running and had emptied the partition's sign-off folder when F6 reached this check. F7 then passed on the same GDS and RTL.
   * - record
     - pass, failing only on its pending row
     - 20 figures written to ``runs/signoff.csv``: among them setup -95.6 ps, hold +4.4 ps, clock latency 557 ps, clock skew 118 ps, port skew 24.5 ps, clock slew 96.3 ps, the top's own power 16.76 mW (without the partitions).

Own checks on the same final databases
--------------------------------------

* ``make scan-shift-mezdra_das``: pass; chains of 4,481, 4,481, 4,480 (``core_clk``) and 547 (``fabric_clk``) flops, 13,989 scan flops, all chained.
* ``make slvt-share-mezdra_das``: pass; SLVT 3.8% of 73,824 cells (limit 32%).
* ``make idle-power``: pass; the block's idle standard-cell power 11.204 mW is 3.9% of its load 284.486 mW (limit 15%), the partitions' share from their final netlist (261.806 mW load, 2.541 mW idle).
* ``make ir-total`` on F6b and F7: fail; the top's drop at each copy's pins plus the partition's own is 4.47% to 5.32% on VDD and 4.39% to 5.41% on VSS, against 3%.
* The top's floorplan check (``scripts/check_floorplan.tcl`` on P9's placed database, outside CI): pass, starting utilization 23.0%, channels 11.88 to 11.93 um, spine 56.16 um, chains as above.

What followed
-------------

* Commit 2709d49 lists the crossings and the unused ports.
* Commit 71a606d passes the partitions' chains through an AND with ``scan_en``, for the scan feedthroughs, and commit 98c3a27 repairs hold at the partitions' inputs with 30 ps more, for flat timing's finding (run X1). Both are in run P12.
* The last flag's merged register, the slew misses, the AXI inputs and the top's IR drop stay open.
