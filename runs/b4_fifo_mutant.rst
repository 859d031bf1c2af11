B4: the result slice's ready mutant
===================================

Commit a0a9be5 made the result slice a two-entry FIFO (``das_fifo2``). The mutant run at the top then left one survivor in it::

    survivor 0 (all): rtl/das_fifo2.sv:46: '!((full | in_ready) & out_valid)' stuck at 0, in the logic of u_result_slice.ready_next

The term sets the slice's ready for the next cycle while ``m_axis_tready`` is low and the collection chain offers a result. With it stuck at 0, the slice closes its ready whenever a result is offered during a stall, and the ready stays low for as long as the offer stands. A slice that holds one result then takes no second one. The Mezdra-DAS interface (section "Port timing") says that a stalled slice takes one more transfer. With the fault the slice holds one result where it should hold two, and once ``m_axis_tready`` rises the stream shows a cycle with ``m_axis_tvalid`` low before the next result.

The bench never made the fault visible, because it needs a result to enter an empty slice while ``m_axis_tready`` is low, with the next result offered in the very next cycle. A probe in a scratch copy of the bench traced the slice's input under all-hit traffic. The chain presents heads 0 to 4 every second cycle and heads 5, 6 and 7 on consecutive cycles. After a bubble the faulty slice's ready rises again, and it takes the second result as the correct slice does. In the four long holds of the backpressure run the slice held two results when the hold ended, with and without the fault.

Change to the bench
-------------------

The bench now records the cycle in which each query closed at the input. When ``m_axis_tvalid`` has waited at least 32 cycles for ``m_axis_tready``, and the result behind the stalled one belongs to a query that closed at least two query times (128 cycles) before, the bench requires ``m_axis_tvalid`` to be high in the cycle after the stalled result is taken. The check is armed in ``+test=backpressure`` after the warm-up, where every lookup hits, so that the result behind has certainly reached the slice. It uses only the ports and the scoreboard's queue.

The backpressure run ends with a new phase. For each head in turn, the source sends two passes of the run's vectors (four queries), and the sink lowers ``m_axis_tready`` in the cycle after it takes a beat of that head. It holds the ready low for 320 cycles and then raises it. The sink lowers the ready from its own process, because a task could only do so one cycle later. The run fails unless all eight ends of these stalls were checked. The four long holds earlier in the run are checked as well, so the run checks twelve stall ends. The backpressure run now ends at 7 us of simulated time instead of 4 us. The other eleven runs give the same figures and counts of queries and beats as before. Two of them differ by one read, between the old and the new bench on the faulty copy of the RTL described below (``+test=tlast`` 840 instead of 839, ``+test=random`` 2,365 instead of 2,364). The bench's processes share one random sequence, so a change in the order in which they draw at a clock edge can move a draw from one to another. This cause was not traced.

The files changed are ``tb/mezdra_das_tb.sv`` and ``tb/das_tb_scoreboard.sv``. No case file was needed.

The check fails on the fault
----------------------------

The scratch copies were built with ``verilator --binary --timing`` from the file lists in ``designs/mezdra_das.json``, with the cell and SRAM models of ``tb/cells/`` and ``sim/``, and run with ``+verilator+seed+1 +period_ns=0.909``. In a copy of the RTL where line 46 of ``das_fifo2.sv`` reads ``ready_next = in_valid ? 1'b0 : !(full & out_valid);`` (its only instance is ``u_result_slice``), the backpressure run fails with one error, in the stall after head 4::

    BENCH ERROR 6084.391 ns: m_axis_tvalid is low after head 5 left a stall of 320 cycles with the next result waiting
    12 ends of long result stalls checked, 8 after a given head
    74 queries and 592 result beats checked, 1184 beats sent, 350 reads
    BENCH FAIL, 1 errors, first: m_axis_tvalid is low after head 5 left a stall of 320 cycles with the next result waiting

The other eleven runs pass on that copy. The bench of commit a0a9be5 passes the backpressure run on the same copy (42 queries, 336 beats). The count of checked stall ends was also seen to fail. With the holds of the new phase cut to 16 cycles in a scratch copy of the bench, the run fails on the unchanged RTL::

    BENCH ERROR 6162.565 ns: 0 of 8 stalls after a given head were checked at their end

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Before
     - After
   * - Bench of the top
     - ``signoff run signoff/mezdra_das.toml --only lock,design,bench -j 4``
     - twelve runs pass
     - 16 of 16 items pass, 150 s, 64 cycles a query
   * - Backpressure run
     - same
     - 42 queries, 336 beats
     - 74 queries, 592 beats, 12 stall ends checked
   * - Mutants of the top
     - ``signoff run signoff/mezdra_das.toml --only lock,design,mutants -j 4``
     - mutant 0 survives
     - 28 of 30 (93.3%), 20 of 20 control (872 s)

Mutant 0 is now caught by ``+test=backpressure``. The lock check did not apply in this checkout and compared nothing.

Open
----

Two mutants survived the run after the change::

    note: survivor 20 (all): rtl/das_cfg_cdc.sv:171: u_cfg_cdc.apply_request_sync stuck at 0 in '!apply_request_sync', in the logic of u_cfg_cdc.apply_ack
    note: survivor 26 (all): rtl/das_clock_gate.sv:9: u_head_1.u_clock_gate.enable stuck at 1 at pin ENA of u_head_1.u_clock_gate.u_icg

The clock gate's enable held at 1 changes power and not function, as in run B3. The apply mutant also survived run M1 and was caught by ``+test=apply`` in later runs on the RTL before commit a0a9be5. The bench of commit a0a9be5, without this change, passes all twelve runs on a copy of the current RTL with the same edit made by hand (``else if (!apply_held)``), so its survival does not come from this change. The bench catches it only where the timing of an apply happens to expose it. No test for it was written here.

The check rests on a figure that the specification does not give: that a result reaches the slice within two query times of its query's last beat when every lookup hits. This is why the check is armed only in the backpressure run. The kill also depends on the chain presenting two results on consecutive cycles, which it does for heads 5 to 7. The new phase does not rely on which heads these are, since it stalls after each head in turn.

Coverage, the partition's bench and the partition's mutants were not run again.
