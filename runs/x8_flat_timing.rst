Run X8: flat timing of E12s with the ports counted from the top's registers
===========================================================================

What was run
------------

``make flat-timing``'s three corner sessions of ``scripts/flat_timing.tcl``, on E12s's final netlist and parasitics with C2's partition, one thread each, beside other runs. The script is the one of commit e9d3ce7, which adds this record; only its header comment was edited after the runs. The databases are the ones of run X7.

What changed in the script
--------------------------

Flat timing links both levels' netlists into one design. The top's SDC sets its port delays with ``at_mean_arrival``, which takes the mean clock arrival over every register of the clock in the design that it finds. Sign-off times the top with the partitions as timing views, so its mean covers the top's own registers only. Linked flat, the same call also counts the 8 partitions' registers.

The two means, read in X8's slow session, midway between early and late arrival:

.. code-block:: text

   flat_timing: core_clk port reference: mean arrival 586.5 ps over 13426 top registers, u_addr_gen/out_point[180]$_DFFE_PP_/CLK at +0.0 ps from it
   flat_timing: fabric_clk port reference: mean arrival 229.0 ps over 547 top registers, u_ahb_regs/shadow_height[34]$_SDFF_PN0_/CLK at -0.9 ps from it
   flat_timing: fabric_clk mean arrival over all registers, the partitions' among them: 229.0 ps
   flat_timing: core_clk mean arrival over all registers, the partitions' among them: 599.0 ps

So in X7 every core-clock port delay counted from 599.0 ps at SS, 12.5 ps later than sign-off's 586.5 ps. The integration notes publish 586.5 ps (F19). The slices' input paths lost those 12.5 ps, which matches X7's -12.2 ps against F19's +2.1 ps. X7's worst path took its reference from a register inside ``u_head_0``, at 656.25 ps of late arrival.

The script now reads a copy of the SDC in which each ``[at_mean_arrival CLOCK]`` becomes ``[flat_port_reference CLOCK]``. That procedure takes the clock's rising-edge registers outside the partition copies, clock gates aside. It takes each register's arrival midway between early and late, averages them, and gives the register nearest the mean as the reference pin. The means that it finds equal the figures that F19 published at each corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` mean, flat (top registers)
     - ``fabric_clk`` mean, flat (top registers)
     - Published from F19
   * - slow (SS)
     - 586.5 ps
     - 229.0 ps
     - 586.5 ps, 229.0 ps
   * - typical (TT)
     - 423.5 ps
     - 165.6 ps
     - 423.5 ps, 165.6 ps
   * - fast (FF)
     - 338.1 ps
     - 132.3 ps
     - 338.1 ps, 132.3 ps

The script stops if the SDC has no ``at_mean_arrival`` call. If a top register has no clock arrival, or a clock reaches no top register, it stops as well. A copy of the script run with ``SDC_FILE=tests/cases/flat_timing/no_port_reference.sdc`` stopped so, with rc 2:

.. code-block:: text

   Error: flat_timing.tcl, 107 flat_timing: the SDC calls no at_mean_arrival, so the port reference can't be set

Results
-------

.. code-block:: text

   flat_timing: slow corner, setup WNS 2.1 ps, hold WNS 8.5 ps, 0 setup and 0 hold endpoints over
   flat_timing: typical corner, setup WNS 135.0 ps, hold WNS 13.8 ps, 0 setup and 0 hold endpoints over
   flat_timing: fast corner, setup WNS 175.9 ps, hold WNS 5.5 ps, 0 setup and 0 hold endpoints over

No endpoint misses at any corner.

- The worst setup path at SS is F19's: ``m_axi_rdata[41]`` into ``u_response_slice.out_data[48]``, at +2.14 ps.
- The worst path through a partition at SS has +5.76 ps, into ``u_head_1/g_lane[0].u_lane/stage1_rows[26]``.
- Hold at SS went from +9.5 ps in X7 to +8.5 ps, since input data now starts 12.5 ps earlier. F19 also has +8.5 ps.
- Hold at FF stays +5.5 ps, the same as F19.

What it does not show
---------------------

* X8 measures the same contract as sign-off: the port delays count from the published insertion delay. A chip that balanced its clock to the mean over all of the block's registers (599.0 ps at SS) would see X7's figures, -12.2 ps at the slices. The integration notes name the figure to balance to.
* The partitions' inner paths are timed flat through their own cells and wires, as in X1 to X7. The reference change touches only the top's port delays.
* The ``Warning 101 ... object 'NULL' not found`` lines, 4,674 in each session, come from the annotation check's look-up of the tree builder's dummy loads. X7 has the same count. They were not traced further.
