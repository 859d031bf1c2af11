B3: the stream slice's load mutant
==================================

Run B2 left one new mutant alive at the top, in the sample stream's register slice. We ran the mutants again on commit d140a37 with ``signoff run signoff/mezdra_das.toml --only mutants`` and the command named it::

    PASS  mutants      2 of 2 items passed, 1120 s
            note: survivor 25 (all): rtl/das_clock_gate.sv:9: u_head_1.u_clock_gate.enable stuck at 1 at pin ENA of u_head_1.u_clock_gate.u_icg
            note: survivor 106 (control): rtl/das_skid.sv:34: '!out_valid' stuck at 0, in the logic of u_stream_slice.out_load

In the mutated netlist the term is cut in ``u_stream_slice`` alone, and it gates the load of all 417 bits of the output register. The output register then loads only while ``stream_ready`` is high. This changes the block only in a cycle in which the output register is empty, ``das_sample_in`` is not ready, and the slice takes a beat from the port. The valid flag is set, but the register keeps the previous beat, which ``das_sample_in`` has already taken. That beat is sent twice and the new one is lost.

An edit of ``das_skid`` itself changes all four slices, and this is probably how the hand-made fault of run B2 was made. A copy of the RTL with that edit fails ``+test=backpressure`` at 1,386 ns, with result beats out of order (``m_axis_tid 7 where head 0 was due``). Which of the other three slices causes this was not traced. With the same edit made only in the stream slice's instance, all twelve runs pass, as they do with the netlist mutant.

The state can be reached from the ports. After the input has drained, two beats arrive on consecutive cycles and the port is then idle for one cycle. The second beat goes to the spare entry of ``das_sample_in`` because the head entry has just been filled, so its registered ready falls. The slice's own ready was decided a cycle earlier and is still high, so a third beat in the next cycle finds the output register empty and ``stream_ready`` low. The bench never made this pattern. Its random gaps come mostly under steady traffic, where the stream slice stays full because the partitions take a point only every four cycles. A probe in a scratch copy of the bench counted the cycles in which the slice took a beat in that state:

.. list-table::
   :header-rows: 1

   * - Bench
     - Backpressure run
     - Other eleven runs
   * - Commit d140a37
     - 0
     - 0
   * - With the paced bursts
     - 42
     - 0, with the same beats, reads and results as before

The backpressure run now ends with a phase of paced bursts. In this phase, the source follows a fixed pattern in place of its random gaps: two beats, one idle cycle, one beat, and then 20 idle cycles so that the input drains. Four passes of the run's vectors (eight queries) put 42 beats into the slice in that state, and the scoreboard checks every result. The other runs draw the same random numbers as before. The bench still has twelve runs, the most that the sign-off command allows, so no run was added.

The new phase was seen to fail on the fault. In a scratch copy of the RTL where only ``u_stream_slice`` has the edited load term, the backpressure run fails with 16 errors, starting inside the new phase::

    BENCH ERROR 3242.857 ns: query 0 head 0: channel 1 is -10639, expected 12049 (configuration 0)
    BENCH ERROR 3402.841 ns: result beat of head 0 with no query owed
    BENCH ERROR 22292.770 ns: no result beat for 20000 core cycles while results are owed
    BENCH FAIL

Results on the changed bench:

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Before
     - After
   * - Bench of the top
     - ``signoff run signoff/mezdra_das.toml --only bench,coverage``
     - twelve runs pass
     - twelve runs pass, 25.0 s of simulation, 64 cycles a query
   * - Coverage of the top
     - same
     - 100% of 1,163 lines, 489 of 490 branches (run B2)
     - 100% of 1,163 lines, 489 of 490 branches
   * - Mutants of the top
     - ``signoff run signoff/mezdra_das.toml --only mutants``
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20 (944 s)
   * - Bench of the partition
     - ``signoff run signoff/das_head.toml --only bench``
     - pass (run B2)
     - pass

Both mutant runs drew the same 150 mutants. Mutant 106 is now caught by ``+test=backpressure``. The partition clock gate's enable held at 1 (mutant 25) still survives, because it changes power and not function. The uncovered branch is still the one of the freeze (``rtl/das_cfg_cdc.sv`` line 195). The mutants of ``das_head`` were not run again.

The other three slices were not probed for the same state. The mutant draw has no mutant in their load terms, so no run tells us whether the bench would see one there.
