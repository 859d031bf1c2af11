F1: first whole sign-off run of the partition
=============================================

``signoff run signoff/das_head.toml`` ran whole, every mode and corner, on the routed partition of run C1 (``6_final.odb``, ``6_final.gds`` and ``1_synth.v``), with the RTL of c6f63d0 and the flow of 85adddf. It took about 20 minutes at ``-j 12`` and ended::

    SIGNOFF FAIL das_head (not signed off): 6 passed; failed: gatesim, equiv, rtl, structure, crossings,
    placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, sdc, constrained,
    exceptions; open: ir, slack, clocks, electrical, record

Every check in the failed list passed its own items and failed only on its pending row, which still said that the check had nothing to judge (``nothing fails under the pending row ...: remove the row``). Those rows are removed, so a run of the same database now passes them. The checks with a real miss are open:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -10.8 ps at SS in func (6 of 12,557 endpoints), hold -14.1 ps at FF in func and shift (8 endpoints)
     - The ``fill_data`` and ``smp_data`` edge registers sit on the ungated clock branch, which the tree clocks latest.
   * - clocks
     - port registers up to 63.1 ps from their mean at SS (at most 45.5 ps), 52 of 473 over
     - The same 52 ``smp_data_edge`` registers.
   * - electrical
     - slew up to 82.2 ps at SS, 80.3 ps at TT and 85.4 ps at FF (80 ps allowed), 15 pins in all
     - Data nets that repair left just over the limit.
   * - ir
     - 1.88% on VSS (13.2 mV at a tag macro) against the partition's 1.5% share; VDD within it
     - The grid reaches the tag macros through few straps.
   * - record
     - no row in ``runs/signoff.csv``
     - This run was not made with ``--record``.

The run also reported ``power_mw=55.027`` (the workload's load window, typical corner), 34,005 cells at synthesis, 6,364.5 um2 of cell area and 230,730 um of wire. Notes from the run: DRC ran on 36 of the die's 144 windows, the macros are black boxes in DRC and LVS, ASAP7 has no LVS deck (metal and vias were traced to the cells' pins), and equivalence compared the netlist with ``scan_en`` at 0.

The fix for slack and clocks is one piece of work. The ungated edge registers need their own tree branch balanced to the mean of the port registers, or the root gate must move below them. The partition's IR share needs more straps near the tag macros.
