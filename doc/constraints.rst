Mezdra-DAS timing constraints
=============================

Each level has one SDC file that serves both modes: ``flow/sdc/das_head.sdc`` for the head partition and ``flow/sdc/mezdra_das.sdc`` for the top. The Tcl or environment variable ``SIGNOFF_MODE`` selects ``func`` or ``shift``, and ``func`` is the default. Sign-off sets it for each session, and the flow sets it too. Times are in ps and capacitances in fF, as in the ASAP7 libraries.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 909 ps
     - 10,000 ps
     - 27 ps
     - 8 ps
   * - ``fabric_clk`` (top only)
     - 2,500 ps
     - 10,000 ps
     - 75 ps
     - 8 ps

``scan_en`` is held at 0 in ``func`` and at 1 in ``shift`` by case analysis. It drives the scan enable of every flop and the test enable of every clock gate, so shift mode clocks every register.

Clocks are ideal until the tree is built. The flow sets ``::clock_tree_built`` to 1 after clock tree synthesis and sources the SDC again. The clocks are then propagated, and every port delay is taken against the register whose clock arrival is nearest the mean of the domain.

Port budgets
------------

Port delays at both levels count from the mean clock arrival at the port registers, so the latency of the clock tree cancels on both sides of a port. The time left inside the block is the period less the outside delay and the setup uncertainty.

Top level
~~~~~~~~~

The external delays are the specification's. They are set with ``-max`` as below and with ``-min 0`` on every port.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Outside delay
     - Left inside
   * - Sample stream, ``s_axis_*``
     - west
     - ``core_clk``
     - 410 ps
     - 472 ps
   * - Result stream, ``m_axis_*``
     - east
     - ``core_clk``
     - 365 ps
     - 517 ps
   * - Scratchpad read, ``m_axi_*``
     - south
     - ``core_clk``
     - 500 ps
     - 382 ps
   * - Configuration, ``ahb_*``
     - north
     - ``fabric_clk``
     - 1,250 ps
     - 1,175 ps

The AXI ports are the tightest. An AXI output has ``909 - 500 - 27 = 382`` ps from the mean clock arrival at its register to the pin. The register's clock-to-Q takes about 130 ps and the 110 um of buffered wire from the spine to the south edge about 140 ps, which leaves about 110 ps of margin. An AXI input has the same 382 ps for the wire and the register's setup time.

Every input of the top is driven by a ``BUFx4_ASAP7_75t_R``, and every output drives 5 fF, as the specification gives.

Head partition
~~~~~~~~~~~~~~

The partition's budgets are ours. As a first cut every port gets 60% of the period outside the partition and 40% inside, that is ``0.6 * 909 = 545`` ps outside and 364 ps inside, with ``-min 0``. Every partition port is registered at the partition's edge, so the 337 ps that remain inside after the uncertainty hold only the wire from the pin to its register and the register's own delay or setup time. The 545 ps outside cover one spine stage of about 122 um at the top. The crossing as a whole is judged by flat timing of the block, with the top's spine registers clocked at the partitions' insertion delay.

The partition's inputs are driven by a ``BUFx4_ASAP7_75t_R``, which is the repeater size of the spine. Each output drives 10 fF, which is about 50 um of spine wire at the platform's 0.17 fF/um and the input of a spine register. The same figures stand in the ``[[timing.port]]`` entries of the partition's sign-off configuration, ``signoff/das_head.toml``.

The functional ports keep these delays in shift mode.

Scan ports
~~~~~~~~~~

In shift mode a chain runs from a north pin of the top, over the top's wiring, into a partition and back. We give the tester and the pads 4,000 ps outside the top, and the top's wire between the north pins and a partition up to 2,000 ps. The partition's scan ports therefore see 6,000 ps outside and keep about 4,000 ps inside.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Outside in ``shift``
     - Outside in ``func``
   * - Top
     - ``scan_in``, ``scan_out``, ``head_scan_in``, ``head_scan_out``
     - 4,000 ps
     - 300 ps
   * - Top
     - ``scan_en``
     - 4,000 ps
     - 545 ps
   * - Partition
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 6,000 ps
     - 545 ps

The chains carry no data in functional mode, but the scan flop's setup check on its scan input holds whatever the scan enable is, so the chains are timed at the functional period as well. A partition's scan ports take the same 60% outside share as its other ports. At the top the scan pins are held static in functional mode and take 300 ps outside. The partitions' chains pass the top through an AND with ``scan_en`` at each end, so in functional mode, where the case analysis holds ``scan_en`` at 0, ``head_scan_in`` and ``head_scan_out`` start and end no path. Without the gates these feedthroughs ran from the north pins across the north row of partitions to the south row, and after the top's detailed route the worst of them missed by 138.1 ps (run P9). The top's own chains start and end at spine registers and keep their functional checks. The top's fourth chain holds the ``fabric_clk`` flops (the scan stitching sorts the clock domains by name and gives the last chains to ``fabric_clk``), so ``scan_in[3]`` and ``scan_out[3]`` are timed against ``fabric_clk``.

Electrical limits
-----------------

Both levels set a maximum transition of 80 ps on the design and of 50 ps on the clock paths of every clock (``set_max_transition -clock_path``).

Derates
-------

``scripts/derate.tcl`` applies the grade-change derates on top of the stock ASAP7 Liberty, which carries no ageing. Each SDC sources it after the drivers and loads. The corner comes from ``SIGNOFF_ROLE`` or ``SIGNOFF_CORNER``, which sign-off sets, and otherwise from the flow's ``CORNERS`` or ``CORNER``.

The late derate at the slow corner is the 5% OCV times the 7% end-of-life slowdown for a 15-year Grade 1 mission profile, ``1.05 * 1.07 = 1.1235``, on the cell delays of data and clock paths alike. At the fast corner the early derate is the OCV times 3% more, ``0.95 * 0.97 = 0.9215``. Net delays carry 5% either way at every corner.

The SRAM macros have only a typical view, so they carry 10% more on top of the cells' derate. OpenSTA replaces the global derate by the derate set on a library cell rather than multiplying the two, so the script sets the product on the macros' library cells. The tag macro's typical read time of 218 ps becomes ``218 * 1.236 = 269`` ps at the slow corner, which is the figure that the plan gives for the tag compare.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells, late
     - Cells, early
     - Nets, late and early
     - Typical-only macros, late
     - Typical-only macros, early
   * - Slow
     - 1.1235
     - 0.95
     - 1.05, 0.95
     - 1.236
     - 0.855
   * - Typical
     - 1.05
     - 0.95
     - 1.05, 0.95
     - 1.155
     - 0.855
   * - Fast
     - 1.05
     - 0.9215
     - 1.05, 0.95
     - 1.155
     - 0.829
   * - Flow, slow and fast in one session
     - 1.1235
     - 0.9215
     - 1.05, 0.95
     - 1.236
     - 0.829

OpenSTA keeps one set of derates for all corners of a session, so the flow, which loads the slow and fast corners together, takes the slow corner's late and the fast corner's early derate. At the top, a hardened ``das_head`` whose timing views are typical-only is derated like the macros when its cell name is listed in ``TYPICAL_ONLY_CELLS``.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Constraint
     - Level
     - Reason
   * - ``set_case_analysis`` on ``scan_en``, 0 in ``func`` and 1 in ``shift``
     - both
     - The port selects the mode. It is the scan enable of every flop and the test enable of every clock gate.
   * - ``set_max_delay`` of one ``core_clk`` period from ``core_rst_n``, and one ``fabric_clk`` period from ``fabric_rst_n``, with ``-ignore_clock_latency``
     - top
     - Both resets are asynchronous at the pins and reach only the first stage of a two-stage reset synchronizer. The bound keeps the wire short enough to leave the synchronizer its settling time.
   * - ``set_false_path -hold`` from ``core_rst_n`` and ``fabric_rst_n``
     - top
     - A hold check has no meaning for an asynchronous input.
   * - ``set_max_delay`` of one ``core_clk`` period, ``-ignore_clock_latency``, from ``fabric_clk`` to the first stages of the apply request and status acknowledge synchronizers and to the registers that copy the configuration snapshot
     - top
     - The request and acknowledge enter two-stage synchronizers. The snapshot is held stable from before the request rises until the acknowledge has fallen, and the core loads it at least two core cycles after the request reaches its synchronizer. One destination period keeps the data ahead of the request.
   * - ``set_max_delay`` of one ``fabric_clk`` period, ``-ignore_clock_latency``, from ``core_clk`` to the first stages of the apply acknowledge and status request synchronizers and to the registers that copy the status snapshot
     - top
     - The same handshake in the other direction. The status snapshot stops changing one core cycle before the request rises and is held until the acknowledge has fallen. It does not load in a core reset, which drops the request, because the fabric may still copy it for three fabric cycles and the reset lasts at least 16 core cycles.
   * - ``set_false_path -hold`` on the same crossing paths
     - top
     - The two clocks are asynchronous, so a hold check between them has no meaning.

The crossing registers are found by query on the netlist. The synchronizer stages are named by their instance path (``u_cfg_cdc/u_apply_request_sync/stage1`` and the like), which relies on synthesis keeping ``das_sync`` as a module. The data registers are the data pins that the snapshot registers fan out to, so their names do not matter. Synthesis names the configuration snapshot's flops after the outputs that they drive, so the SDC finds them as ``u_cfg_cdc/apply_ctrl``, ``apply_base``, ``apply_width`` and ``apply_height``, and the status snapshot as ``u_cfg_cdc/status_snapshot``. Only the ``D`` pins are taken, so the scan paths through the same flops keep their checks.

There is no other exception. The partition has only the case analysis, because its only clock is ``core_clk`` and its reset arrives synchronized from the top.

Clock trunk layers
------------------

Clock nets above the last buffer level, that is the nets of the tree whose loads are only buffers, inverters and clock gates, are routed on M5 and M6 in the partition and on M6 and M7 at the top. ``scripts/clock_layers.tcl`` finds these nets by walking the tree from each clock source and sets the global router's clock layer range before global routing. The global router applies that range to every clock net without a register or macro clock pin, which in a tree of buffers and clock gates is the same set.

After routing, the same script (with ``CLOCK_LAYERS_STEP=report``) prints the trunk wire length by layer, from the detailed route or, before it, from the global route guides. A guide is counted from the centre of its first gcell to the centre of its last, so a guide of one gcell, which holds a via, counts no wire. Wire whose two ends lie within 1 um of one of the net's pins is listed apart as pin access, because the router reaches cell pins and ports on the layers below the trunk. The report fails if any other trunk wire lies outside the assigned layers, and also if there is no clock net, no trunk wire or a trunk net without wire.

Notes for the flow
------------------

The partition's clock tree stage makes two changes that the constraints rely on. The root clock gate, which the wrapper instantiates as the kit's smallest ICG, is swapped for ``ICGx4_ASAP7_75t_L`` of the same function before the tree is built, so it drives the first tree buffer within the 50 ps clock slew. After the tree is built, the tree builder's chain of delay buffers in front of the ungated edge registers is shortened, one buffer at a time, until the ungated port registers' mean clock arrival lies within half a buffer delay of the gated port registers' mean. The sign-off bound on port registers (5% of the period around their mean) then holds for the ungated ones too, and the input hold of ``smp_*`` no longer rests on a late capture clock. The stage writes what it removed to ``reports/4_cts_ungated_branch.rpt``.

Misses that detailed routing leaves are repaired by the scripted stage ``5_3_eco`` (``flow/tcl/eco.tcl``): it extracts the routed database, reads the SDC with the clocks propagated, and steps the cells of failing setup paths and the drivers of pins over the slew limit to a faster threshold voltage. A swap keeps every pin and wire, so no net is routed again. The stage fails if hold ends broken, and a database with nothing to repair passes through unchanged.

At the top, ``5_3_eco`` is followed by a routed ECO of four rounds (``5_4_eco_route`` to ``5_7_eco_route``, ``flow/tcl/eco_route.tcl``) then by threshold-voltage swaps (``5_8_eco_swap``, ``flow/tcl/eco_slew_swap.tcl``) by a last routed ECO on the few pins that still miss (``5_9_eco_patch``, ``flow/tcl/eco_patch.tcl``) and by the swaps once more (``5_10_eco_swap``). The top's final database is made from those last swaps. Each round times the extracted database, sizes cells for setup, adds delay buffers for hold, puts repeaters on long routed nets and splits clock nets with a slow sink, and then routes the whole top again in detail from its guides. The flow loads the slow and fast corners in one session, where every path carries the slow corner's late derate and the fast corner's early one, so the fast corner's capture clock carries the ageing derate too. The ECO therefore sets each corner's own derates before it picks hold endpoints, reads the room at setup or repairs setup, as sign-off does, and sets the flow's derates again afterwards. The second round also delays the clock of a register whose endpoint still misses setup by one to three small buffers in front of its clock pin, where the register's own launch paths and the hold of its data input leave room. Registers on paths from input ports or to output ports keep their clock, since sign-off holds the registers at ports near the mean arrival. The third round puts repeaters on port nets over the slew limit and takes out an earlier round's hold buffer where a setup path no longer needs it, judged by the load's hold at each corner with its own derates and 10 ps of margin over the buffer's delay. The fourth round picks the setup paths for that step with the slow corner's own derates, as sign-off times setup, and weighs a load's hold at each corner against the buffer's delay at that corner. It also puts hold buffers on a hold path's own pins where the endpoint's data pin has no room, sizes the driver of a net that an earlier round split instead of splitting it again, steps a driver with no bigger size to a faster threshold voltage, and moves an input port along its edge towards its one far load. The swaps then step the cells on the worst path of each endpoint that still misses setup at SS to their next faster flavour, where their outputs keep 10 ps of hold slack at FF, and the cells on the worst path of each endpoint that misses hold at FF to their next slower flavour, where their outputs keep 25 ps of setup slack at SS, each corner with its own derates and the clock network aside. After that they step the driver of every pin over 78 ps at the slow corner, or over 50 ps on the clock network, to its next faster flavour, registers and clock gates aside. A swap keeps every pin and wire, so no new route is needed. If setup or hold ends worse than before and below zero, the stage undoes the swaps of clock-network cells and then, if that is not enough, every swap; it fails only if the database without swaps times worse than before. The last routed ECO plans every edit on the swaps' extracted parasitics with each corner's own derates, and then makes them. A register endpoint that still misses setup at SS gets one or two small buffers beside its clock pin, where its launch paths, its data pins' hold at both corners and, for a register on a path from or to a port, the mean clock arrival of the registers on its clock leave room; sign-off holds the registers at ports within 5% of the period of that mean, and a register clocked before it moves towards it. A data pin that misses hold at either corner, ``scan_en`` free, gets delay buffers in front of it where its setup leaves room, and a clock-network pin over 80 ps at SS far from its driver gets a repeater half way, if the registers below it have the room that the move of their clock takes. Only the nets whose pins change, and those of the cells beside the new ones, lose their wires, and the detailed route routes those alone, so the rest of the top keeps its wires and its timing. ``make corner-timing-mezdra_das`` reports the top's timing the same way.

The flow can set ``SCAN_EN_FREE=1`` to leave ``scan_en`` without case analysis. OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, so a shift-mode session in the flow leaves every gated register untimed and hold repair misses the chains. With ``scan_en`` free, repair sees the shift paths and the functional paths together. Sign-off never sets this variable.

The top's clock-tree stage also sets 38 ps of hold uncertainty (the SDC's 8 ps and a margin of 30 ps) on the partitions' clock pins before its hold repair, and writes it into ``4_cts.sdc`` for the global route's repair. The partitions' timing views showed hold at their inputs 29 to 31 ps better than flat timing (run X1), and the spine's paths into the partitions keep 190 ps of setup slack or more. It lives in ``flow/tcl/cts.tcl``, not in the SDC, so sign-off does not see it.

In OpenSTA's ``check_setup`` the first stages of the two reset synchronizers appear as unconstrained endpoints and the two reset pins as inputs without an input delay. Their only paths start at an asynchronous pin and are bounded by ``set_max_delay``, and ``check_setup`` counts only paths from a clock.
