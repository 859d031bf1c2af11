Runs E6 and E7: a routed ECO on P12's database
================================================

What was tried
--------------

Run P12's sign-off (F8) left the top with misses that threshold-voltage swaps can't mend: setup -4.0 ps on 2 clock-gate enables, hold -14.3 ps on 3 scan links, 139 pins over the 80 ps slew limit, and 4 clock pins over 50 ps at TT. The new stage ``5_4_eco_route`` (``flow/tcl/eco_extract.tcl``, ``eco_route.tcl``, ``eco_balance.tcl``, and ``route_detail.tcl`` for the detailed route) works on the swapped, routed database ``5_3_eco.odb``, with its SPEF read in, and routes the changed nets incrementally. Its parts, as ``eco_route.tcl`` describes them:

* setup repair by sizing and threshold voltage alone (the resizer's buffer moves need trees from the global route, see below);
* a chain of delay buffers (``BUFx2_ASAP7_75t_R``) at each endpoint under 5 ps of hold, scan_en free, where setup leaves room;
* repeaters along the routed path of each long one-load net over the slew limit (``ECO_ROUTE_REPEATERS``);
* a buffer beside each pair of partition clock pins and a repeater on each arm of the partitions' clock trunk (``ECO_PARTITION_CLOCK``);
* a copy of the driver of each register-tree net with a clock pin over 50 ps at SS, or any sink over the limit, taking the far half of its sinks;
* the driver of every other net over the limit one size up, for three rounds;
* buffers next to the port buffer if the partitions' clock balance moved, measured on placement parasitics.

Each ran in a scratch folder at 8 threads on P12's ``5_3_eco.odb``.

Attempts that stopped (E1 to E5)
--------------------------------

* E1, over several starts: script errors. A helper that util.tcl does not have; a crash in OpenSTA (signal 6 in ``Path::prevArc``) when a hold query came between finding setup paths and reading them, so the paths' pins are now taken first; a Tcl list built from command names.
* E2: after ``global_route -end_incremental``, the global route's parasitics gave most nets no wire (the core clock's registers' mean arrival read 446 ps there, against 600 ps on P12's extracted parasitics and 607 ps on placement parasitics), so those parasitics can't judge timing after an incremental route. The resizer's setup repair after it stopped with RSZ-0074 (``Failed to build tree from global routes ... found route to 1 pins, expected 6``) on a net that the global-route stage's repair added after its guides were written.
* E3: with placement estimates taken for the balance and the SPEF read again, the resizer stopped with EST-0104 (inconsistent parasitics state), so the balance is now measured in ``eco_extract.tcl``'s session. In a later start, setup repair with scan_en free found 14,620 endpoints (the shift paths at the core clock) and crashed in an unbuffer move (signal 11 in ``getPinGridPositions``); setup repair now holds scan_en at 0.
* E4: sizing ahead of ``global_route -start_incremental`` crashed in the router's callback (signal 11 in ``addDirtyNet`` on a resized cell). Every change now comes after the incremental route starts.
* E5: ``repair_design`` after the incremental route started stopped with RSZ-0074 and DPL-0036, so setup repair is limited to sizing (``-skip_buffer_removal -skip_buffering -skip_gate_cloning -skip_pin_swap``) and slew is mended by sizing drivers up.

Run E6 (commit 188fcbe, every part on)
--------------------------------------

On the extracted parasitics, setup repair by sizing took the flow's setup from -11.3 ps on 6 endpoints to +0.8 ps; hold buffers went to 285 endpoints under 5 ps (252 buffers; 43 endpoints had no room at setup, most of them the read slice's AXI data registers). Repeaters went along 80 nets (136), the partitions' clock got its 4 pair buffers and 2 trunk repeaters, 9 register-tree nets were split, and 51 drivers went one size up. The detailed route of the changed database took 59 minutes (10 of them pin access) and ended with 0 violations and 0 antenna violations; it processed the whole die again, not just the changed nets.

The final stage's figures (flow, extracted): setup -223.8 ps at SS on 18 endpoints, hold -20.7 ps at FF on 798 endpoints, 87 slew violations. Two parts caused most of it:

* The repeaters' points were taken in the order of the wire's paths, which does not run from driver to load, and legalization moved some of them beside one another. The detoured nets kept slews of up to 410 ps, and on ``scan_out[2]``'s path three repeaters added 224 ps.
* The partitions' clock pins came within 2 ps of one another at FF, from 46 ps apart, so that ``u_head_0`` to ``u_head_3`` were clocked 23 to 40 ps earlier there (mean arrival of the 8 pins at SS 263.3 ps in P12, 277.9 ps in E6; per pin at FF 166.3 to 184.2 ps for heads 0 to 3 in P12, 143.7 to 144.7 ps in E6). The balance on placement parasitics takes means and saw an error of -9.5 ps against the routed database's, under its threshold of 12 ps.

Sign-off of E6, run F10 (``signoff run signoff/mezdra_das.toml -j 6 --out build/signoff/mezdra_das_e6 --only`` every check but bench, coverage, mutants, rtl, levels, record, drc; 25 minutes; not recorded in ``signoff.csv``): ``SIGNOFF FAIL mezdra_das (not signed off): 18 passed; failed: goals; open: ir, slack, clocks, electrical``. goals failed only because the bench was not run.

* slack: setup -20.0 ps at SS on 7 endpoints (``u_addr_gen/out_point[34]`` the worst), ``scan_out[2]`` -224.6 ps at SS; hold -15.4 ps at FF on 2 endpoints (``u_response_slice.spare_data[128]/SI``). The 3 scan links and the 2 clock-gate enables of F8 pass.
* electrical: 87 pins over the limit at SS (139 in F8), worst ``wire68642/A`` 409.9 ps (587.4 ps).
* clocks: 2 clock pins at 70.4 ps at TT (``u_collect/res_credit[0]``; 4 at 67.8 ps in F8), and the port registers' skew 54.0 ps against 45.5 ps at 3 of 1,718, new.
* crossings, equivalence, LVS, gate-level simulation, grid, power and the rest pass; ir unchanged (4.49%).

E6 is not adopted: the commit after it (5df5b1e) turns the repeaters and the partitions' clock buffers off unless set.

Run E7 (commit 5df5b1e, repeaters and partition clock buffers off)
-------------------------------------------------------------------

The same setup repair (+0.8 ps on the extracted parasitics) and the same 252 hold buffers; no repeaters and no change to the partitions' clock; 9 register-tree nets split; 196 drivers one size up in three rounds (110, 47 and 39; 46 drivers still over the limit after the third). On placement parasitics, before the detailed route: setup -28.7 ps on 44 endpoints (P12's database: -15.3 ps on 46), hold -15.8 ps at FF on 18 endpoints, 40 slew violations (41), and the partitions' clock balance within 0.6 ps of the routed database's.

The detailed route stopped 45 minutes in, at the start of its third pass, with ``DRT-1231: Pin u_stream_slice.out_data[386]$_DFFE_PP_/SI does not have access point``. Destroying that net's wires and routing again is the remedy known for this stop. A second try, E7b, started from E7's global route with that one net's wires destroyed by a throwaway script (not committed). It routed in 38 minutes with 0 violations and 0 antenna violations (``route_detail.tcl`` with ``ROUTE_SOURCE=5_4_eco_grt2``). Its flow figures on extracted parasitics are below, beside P12's final figures from the same reports:

* setup at SS: -21.8 ps on 16 endpoints, against -11.3 ps on 6. The worst are again the enables of ``u_sample_in``'s cloned clock gates, then ``u_addr_gen``'s.
* hold at FF: -21.0 ps on 55 endpoints, against -29.9 ps on 59.
* slew: 61 violations, against 139.

E7b's setup is worse than P12's, so it was not taken further: no final stage and no sign-off run.

Decision
--------

P12 stays the top. The stage stays in the repository as ``make eco-route-mezdra_das`` (commit b5656a0), off the chain to the top's final database, until a run of it is better than P12 in sign-off. Found on the way, and listed in the README:

* After ``global_route -end_incremental`` the global route's parasitics lack most nets (E2), so an ECO here can be judged only after the detailed route and extraction, about an hour a round.
* The detailed route after the ECO processed the whole die again (59 minutes in E6, 45 minutes to its stop in E7).
* The register-tree splits are E6's only change to the registers' own clock, and E6's sign-off found the port registers' skew at 54.0 ps at 3 of 1,718 (limit 45.5 ps), new against F8; which split moved them was not traced. The cause of its new setup misses (-20.0 ps on 7 endpoints, ``u_addr_gen/out_point[34]`` the worst) was not traced either.
* The balance of the partitions' clock by mean arrival misses a change of skew between the partitions (E6).
