B5: the partition's mutant survivors
====================================

The last mutant check of the partition before this change left six survivors::

    1 (all): rtl/das_mshr_file.sv:98: u_mshr.state[1] stuck at 1 in 'fill_valid && fill.mshr == MSHR_BITS'(m) && state[m][WAIT]', in the logic of u_mshr.arrived
    18 (all): rtl/das_pending_table.sv:140: bit 0 of a constant inverted in 'waited[corner_mshr[e][b]] = 1'b1', in the logic of u_pending.waited
    24 (all): rtl/das_bank.sv:72: g_bank[1].u_bank.lru[9] stuck at 1 in 'lru[state_set]', in the logic of g_bank[1].u_bank.set_lru
    92 (control): rtl/das_reorder.sv:76: u_reorder.point_slot[1] stuck at 1 as the condition of 'slot_busy[point_slot]', in the logic of u_reorder.slot_ready
    93 (control): rtl/das_pending_table.sv:81: u_pending.busy stuck at 0
    107 (control): rtl/das_pending_table.sv:121: u_pending.free_offer[1] stuck at 1 in 'free_offer[e] && !valid[e]', in the logic of u_pending.record

Bit numbers are those of the flattened vectors, so ``state[1]`` is ``WAIT`` of MSHR 0 and ``free_offer[1]`` is entry 1. Mutant 18 inverts the constant of one unrolled assignment only, entry 0's corner in bank 0, which we read from the mutated netlist. Two of the six now fail a run. The other four change no output of the top, for the reasons given below.

Changes to the bench
--------------------

The bench still has twelve runs, the most that the sign-off command allows, so both checks were added to existing runs. The reference model writes their vectors as new segments at the end of the two runs' vector sets. The earlier segments are unchanged.

``+test=thrash`` ends with the LRU order of one set. After a flush, each head looks up one quad of level 2 at a time, draining after each query. Head h uses the quad at (2h + 16t, 2h), so tags t = 0, 1 and 2 (A, B and C) all fall in set 9h of each bank. The order is A, B, C, B, A, B. The bench requires four reads from every head for each miss and none for the two lookups of B. C must replace A, the line used least recently, and the hit on B must then make C the victim of A. Mutant 24 forces way 1 as the victim in set 9 of bank 1, so head 1's C replaces B, and head 1 then reads B again and finds A still cached.

``+test=backpressure`` ends with a query held by a miss. A segment of eight queries hits throughout, except for the first point of the third query, which each head aims at a cold pixel of level 3. The scratchpad holds its responses, and after twelve query times the bench requires that exactly six queries were taken. The held query keeps its slot, the two before it retire and the three behind it take the other slots, and the seventh waits for the held query's slot. The bench first brings the count of queries to a multiple of four, so that the held query takes slot 2. Mutant 92 checks the busy bit of slot 2 or 3 where slot 0 or 1 is due, so the fifth query waits for the held one and only four are taken. Where the held query took slot 0, that mutant would take all six, which is why the phase is aligned.

The thrash run now ends at 7 us of simulated time instead of 5 us and the backpressure run at 8 us instead of 7 us. The other ten runs give the same counts of queries, beats and reads as before.

Mutants that the top cannot show
--------------------------------

Mutant 1 lets MSHR 0 take a fill while it is not waiting. ``das_fill_route`` passes a response to a partition only when its ID is marked outstanding (lines 79 to 101 of ``rtl/das_fill_route.sv``). The mark is set when ``das_miss_arb`` issues the read on the AR channel (lines 372 to 384 of ``rtl/das_miss_arb.sv``) and cleared by the response that is routed. The read follows a miss request, and ``das_mshr_file`` raises that request only when an MSHR goes from free to waiting (lines 161 to 163 and 279). The MSHR leaves waiting only through ``arrived``, so it waits from its request until its fill. A response whose ID is not outstanding, such as the bench's stray responses, is dropped at the top. A core reset clears the outstanding marks, and the scratchpad forgets its reads with ARESETn. So every fill that reaches a partition finds its MSHR waiting.

Mutant 18 drops entry 0's bank-0 corner from the MSHRs held by waiting corners. The MSHR can only be freed in state ``WRITTEN`` (lines 173 to 175 of ``rtl/das_mshr_file.sv``), and by then that corner is always covered by ``replaying`` (lines 409 to 420 of ``rtl/das_head.sv``), or it has already been replayed. Take the edge at which admission loads the MSHR's install as cycle 0. The install follows a four-beat operation or an idle stage, so entry 0 was resolved and left in flight no later than cycle -1. The MSHR was ``FILLED`` by cycle -2, since ``install_valid`` is registered (lines 219 to 225). The pending table therefore registers the corner's replay as ready at cycle 0 and offers it at cycle 1 (lines 169, 182 and 244 to 258 of ``rtl/das_pending_table.sv``), because entry 0 is the lowest entry and bank 0 its lowest bank. Cycle 1 is the install's last beat, in which admission takes only a replay (lines 70 to 76 of ``rtl/das_admission.sv``). The replay's beats 1 to 3 then mark the MSHR as replaying from cycle 3 to cycle 7, while the install reaches ``WRITTEN`` at cycle 3 and the corner's own bit clears at cycle 5. A corner cannot join an MSHR that is being installed either, because a lookup's stage 2 cannot fall within the three cycles in state ``INSTALL``. This holds at four lanes, where every lookup and replay takes four beats. At eight lanes an operation takes two beats, and a lookup resolved in the install's first cycle would be offered too late, so the mutant may then become visible.

Mutant 93 removes the pending table from the partition's busy term (line 180 of ``rtl/das_head.sv``). An entry is valid only while the point that it holds is incomplete (lines 99 to 107 of ``rtl/das_pending_table.sv``). Admission of that point set its slot's busy bit (lines 289 to 291 of ``rtl/das_reorder.sv``), which clears only at retirement. Retirement needs every admitted point of the slot counted as done (lines 273 and 284 to 285), and a point is counted four stages after its entry is released. So ``reorder_busy`` is high whenever ``pending_busy`` is, and the clock gate and ``stat_idle`` see the same value. ``pending_busy`` has no other reader.

Mutant 107 writes entry 1's point fields in every cycle in which the entry is free, and not only while it is the offered entry. The offered entry and the entry that a new point takes come from the same registered search (lines 255 and 256 of ``rtl/das_pending_table.sv``), so at allocation both versions write the same point, and while the entry is valid neither writes. The fields are read only for an entry picked for a replay or a retry (lines 226 to 229), and its ready bits need it valid. They are registered with a lag of one cycle, but an entry becomes free only at its resolution, while it is in flight, so the lagging bit is already low.

A scratch copy of the RTL carried all six mutants behind a plusarg, together with monitors of the states in which each would differ from the RTL. In all twelve runs, and in fifteen more seeds each of ``thrash``, ``weights``, ``random`` and ``errors``, the monitors of mutants 1, 18, 93 and 107 never fired after reset. Those of mutants 24 and 92 fired in several runs, which is how we knew that these two needed only a check.

Each mutant fails or passes
---------------------------

Each mutant was made by hand in a scratch copy of the RTL (for mutant 24, ``das_bank`` got a parameter with its bank number). The benches were built with ``verilator --binary --timing`` from the file lists in ``designs/mezdra_das.json``, with the macro models of ``sim/`` and a model of the clock-gate cell, and every run was started with ``+verilator+seed+1 +verilator+rand+reset+1`` and the run's plusargs, with ``+period_ns=0.909``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Bench of commit c42a4b3
     - New bench
   * - none
     - twelve runs pass
     - twelve runs pass
   * - 24, LRU bit of set 9 in bank 1 held at 1
     - ``thrash`` passes
     - ``thrash`` fails, the other eleven pass
   * - 92, wrong slot's busy bit
     - ``backpressure`` passes
     - ``backpressure`` fails, the other eleven pass
   * - 1, 18, 93 and 107
     - survived the sign-off check, not rebuilt here
     - twelve runs pass

The failures, as the bench printed them::

    mutant 24, +test=thrash
    BENCH ERROR 6204.379 ns: LRU step 3: head 1 read 1 pixels of a line that should still be cached
    BENCH ERROR 6425.266 ns: LRU step 4: head 1 read 3 pixels, 4 distinct ones were looked up

    mutant 92, +test=backpressure
    BENCH FAIL, 1 errors, first: 4 queries taken while the third waited on a miss, 6 expected

The sign-off command's own mutant check of the partition, ``signoff run signoff/das_head.toml --only design,mutants -j 3`` with its output in a scratch folder, drew the same mutants on commit a8d772c:

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - all
     - 27 of 30 (90%), survivors 1, 18 and 24
     - 28 of 30 (93.3%), survivors 1 and 18, mutant 24 caught by ``+test=thrash``
   * - control
     - 17 of 20 (85%), survivors 92, 93 and 107
     - 18 of 20 (90%), survivors 93 and 107, mutant 92 caught by ``+test=backpressure``

The check took 403 s on three cores. In our own builds the twelve runs took 20.4 to 26.8 s together in four repetitions before the change and 21.3 to 22.9 s in four after it, on three cores of a loaded machine, so the difference is within the spread. Simulated time rose from 98 us to 101 us. The sign-off command's bench check, ``signoff run signoff/mezdra_das.toml --only design,bench -j 3`` into a scratch folder, passes 16 of 16 items at 64 cycles a query, and the walltimes of its twelve runs add up to 26.4 s, against 25.4 s in the previous sign-off bench check.

Open
----

Mutants 1, 18, 93 and 107 stay survivors of the sign-off check, since no run can tell them from the RTL. Coverage, gate-level simulation and the top's mutants were not run again.

Partition sign-off with this bench
----------------------------------

The partition's whole sign-off was run again with this bench, since its bench is the top's (run F13, ``signoff run signoff/das_head.toml --record -j 3`` at commit 8c022bf, 44 minutes beside other runs): ``SIGNOFF PASS das_head: 27 passed``. Its mutant check caught 28 of 30 and 18 of 20, with survivors 1 and 18 among all mutants and 93 and 107 among the control mutants, and the recorded figures did not change.
