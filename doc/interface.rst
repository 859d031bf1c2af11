Mezdra-DAS interface
====================

This document gives everything that can be seen at the ports of ``mezdra_das`` and of its head partition ``das_head``: the transfers, the formats, the registers, the resets and the outcome wherever two requests meet on one address or resource. A testbench can be written from it alone.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1.1 GHz (909 ps). Every port except AHB-Lite is synchronous to it.
   * - ``fabric_clk``
     - in
     - Fabric clock, 400 MHz (2.5 ns), asynchronous to ``core_clk``. AHB-Lite is synchronous to it.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous at the pin. It is also ARESETn of both AXI4-Stream interfaces and of the AXI4 read master.
   * - ``fabric_rst_n``
     - in
     - Fabric reset, active low, asynchronous at the pin. It is HRESETn of the AHB-Lite slave.

Each reset is synchronized inside to its own clock and used as a synchronous reset, so a clock must run while its reset is low. The minimum lengths are given under `Resets`_.

The logic of a domain is in reset from the second rising edge of its clock after its reset pin falls until the second rising edge after the pin rises, because that is the latency of the two-stage synchronizer. Wherever this document says that a port is quiet while a domain is in reset, that window is meant. The port registers take one more edge, so the block's outputs can still show a transfer on the first three edges after the pin falls and are quiet from the fourth. The other side must take ARESETn or HRESETn as the end of any transfer in progress.

Sample stream (AXI4-Stream slave, west edge)
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``s_axis_tvalid``
     - 1
     - Beat valid.
   * - ``s_axis_tready``
     - 1
     - Beat accepted when high together with ``s_axis_tvalid``.
   * - ``s_axis_tdata``
     - 384
     - One sampling point for each of the eight heads. Head ``h`` uses bits ``48h+47:48h``.
   * - ``s_axis_tuser``
     - 32
     - Reference point of the query. Bits 15:0 are x and bits 31:16 are y, each an unsigned fraction of the map size in units of 2^-16.
   * - ``s_axis_tlast``
     - 1
     - High on the sixteenth beat of a query.

The 48-bit field of one head:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 1:0
     - ``level``
     - Feature-map level, 0 to 3.
   * - 20:2
     - ``offset_x``
     - Signed, two's complement, 6 fraction bits (units of 1/64 pixel).
   * - 39:21
     - ``offset_y``
     - Signed, two's complement, 6 fraction bits.
   * - 47:40
     - ``weight``
     - Attention weight, unsigned, in units of 1/256.

A query is 16 beats. The block uses each beat's own ``s_axis_tuser``, which the source keeps constant within a query. ``s_axis_tready`` is low while the core is in reset and for as long as the block is disabled (``CTRL.ENABLE`` not applied), and it is low between queries while an apply is being carried out.

Sampling arithmetic
~~~~~~~~~~~~~~~~~~~

For each head and each axis (shown for x, with ``W`` the width of the point's level, and the same for y with the height ``H``):

1. ``rx = (ref_x * W) >> 10``, the reference point in units of 1/64 pixel, truncated.
2. ``px = rx + offset_x - 32``, a signed value in units of 1/64 pixel. The 32 is the half-pixel shift to pixel centres.
3. ``x0 = px >>> 6`` (floor) and ``fx = px & 63``.
4. Corner ``k = {dy, dx}`` (0 to 3) is the pixel ``(x0 + dx, y0 + dy)``. It is inside the map when ``0 <= x0 + dx < W`` and ``0 <= y0 + dy < H``. A corner outside the map is masked. It is never looked up and adds nothing.
5. The corner weight is ``c[k] = (wx * wy * weight + 2048) >> 12``, with ``wx = fx`` when ``dx = 1`` and ``64 - fx`` when ``dx = 0`` (likewise ``wy``). It is at most 255, in units of 1/256.
6. For each channel ``ch`` of 16, the point adds ``sum over unmasked k of pixel_k[ch] * c[k]`` to the query's accumulator of that channel. Pixel bytes are signed INT8.

The accumulator is 18 bits wide and adds modulo 2^18, so the result does not depend on the order in which corners arrive. At retirement the 18-bit value, read as two's complement, is saturated to the signed 16-bit range (-32768 to 32767). The result has 8 fraction bits. It is exact when the weights of a query sum to at most 991 for every corner pattern. Above that the modular sum can wrap before saturation, and the result is then the saturated value of the wrapped 18-bit sum, as the reference model computes it.

A level whose width or height is 0 masks every corner. Widths and heights above 1024 are not supported (the registers hold 11 bits, and values above 1024 give undefined results).

Result stream (AXI4-Stream master, east edge)
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``m_axis_tvalid``
     - 1
     - Beat valid. Once high it stays high, with stable data, until accepted.
   * - ``m_axis_tready``
     - 1
     - Beat accepted when high together with ``m_axis_tvalid``.
   * - ``m_axis_tdata``
     - 256
     - Result of one head for one query. Channel ``ch`` is in bits ``16ch+15:16ch``, signed, 8 fraction bits.
   * - ``m_axis_tid``
     - 3
     - The head, 0 to 7.
   * - ``m_axis_tlast``
     - 1
     - High on the beat of head 7.

Every query gives exactly eight beats, heads 0 to 7 in order, and queries leave in the order in which they entered. ``m_axis_tvalid`` is low while the core is in reset.

Scratchpad read (AXI4 read master, south edge)
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - 1, 1
     - Read address handshake.
   * - ``m_axi_araddr``
     - 32
     - Byte address of one pixel, 16-byte aligned.
   * - ``m_axi_arid``
     - 5
     - ``{head[2:0], mshr[1:0]}``.
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - 1, 1
     - Read data handshake.
   * - ``m_axi_rdata``
     - 128
     - The pixel. Channel ``ch`` is byte ``ch`` (bits ``8ch+7:8ch``).
   * - ``m_axi_rid``
     - 5
     - ID of the read being answered.
   * - ``m_axi_rresp``
     - 2
     - ``OKAY`` (0) installs the pixel. Any other value is an error response.
   * - ``m_axi_rlast``
     - 1
     - Must be high. The block does not check it.

ARLEN, ARSIZE and ARBURST are not ports, so the interconnect takes AXI4's defaults: a single 16-byte INCR beat. The pixel address is ``BASE[level] + (y * WIDTH[level] + x) * 16``, modulo 2^32. ARVALID stays high with a stable address and ID until ARREADY. An ID is never reused before its response has arrived, so at most 32 reads are outstanding, and the slave may answer them in any order. ``m_axi_rready`` is high whenever the core is out of reset, because every MSHR owns its fill buffer. ``m_axi_arvalid`` and ``m_axi_rready`` are low while the core is in reset.

An error response completes every corner that waits for that pixel with zero data, installs nothing in the cache, sets ``STATUS.READ_ERROR`` and increments ``ERROR_COUNT``. A later request for the same pixel misses again and fetches it again. A response whose ID has no read outstanding is dropped and sets ``STATUS.STRAY_RESPONSE``.

The scratchpad's read port must be reset together with ``core_rst_n``. A core reset abandons every outstanding read, so a response that arrived after the reset would otherwise be taken for a new read with the same ID.

Configuration (AHB-Lite slave, north edge)
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``ahb_hsel``
     - 1
     - Slave select.
   * - ``ahb_haddr``
     - 12
     - Byte address.
   * - ``ahb_htrans``
     - 2
     - A transfer is taken when ``ahb_hsel``, ``ahb_htrans[1]`` (NONSEQ or SEQ) and ``ahb_hready`` are high.
   * - ``ahb_hwrite``
     - 1
     - Write when high.
   * - ``ahb_hsize``
     - 3
     - Not used, and neither is ``ahb_haddr[1:0]``: every access is a 32-bit access to the word that holds its address.
   * - ``ahb_hwdata``
     - 32
     - Write data, in the data phase.
   * - ``ahb_hready``
     - 1
     - Bus ready, from the interconnect.
   * - ``ahb_hreadyout``
     - 1
     - Low only to extend a data phase, see below.
   * - ``ahb_hrdata``
     - 32
     - Read data, in the data phase.
   * - ``ahb_hresp``
     - 1
     - Always OKAY (0).

Every access has zero wait states, with one exception. The address phase is captured by registers that are outside the fabric domain's internal reset, so a transfer that starts in the first cycles after ``fabric_rst_n`` rises is not lost. If such a transfer reaches its data phase while the internal reset is still asserted, ``ahb_hreadyout`` is held low until the registers leave reset, and the transfer then completes normally. The configuration registers never wait on the core domain.

Registers
~~~~~~~~~

Addresses not listed read as zero and ignore writes. Reserved bits read as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``ENABLE``, bit 1 ``FLUSH``, bit 2 ``CLEAR``. Shadow register, acts only at an apply. ``FLUSH`` and ``CLEAR`` are not cleared by an apply, so every apply acts on them until software clears them.
   * - 0x004
     - ``APPLY``
     - RW
     - 0
     - Writing 1 to bit 0 requests an apply. Writing 0 has no effect. Bit 0 reads 1 while an apply is pending.
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - Bit 0 ``IDLE``, bit 1 ``APPLY_PENDING``, bit 2 ``ENABLED``, bit 3 ``READ_ERROR``, bit 4 ``STRAY_RESPONSE``, bit 5 ``TLAST_ERROR``.
   * - 0x00C
     - ``ERROR_COUNT``
     - RO
     - 0
     - Error responses, 16 bits, saturating.
   * - 0x010
     - ``HIT_COUNT``
     - RO
     - 0
     - Points whose unmasked corners all hit at their first lookup, over all heads, 32 bits, wrapping. A point with no unmasked corner, a padding point included, counts.
   * - 0x014
     - ``MISS_COUNT``
     - RO
     - 0
     - Reads accepted on the AR channel (counted at the handshake), 32 bits, wrapping.
   * - 0x100 + 16L
     - ``BASE[L]``
     - RW
     - 0
     - Base address of level L (0 to 3). Bits 3:0 read as zero.
   * - 0x104 + 16L
     - ``WIDTH[L]``
     - RW
     - 0
     - Width of level L in pixels, bits 10:0, 1 to 1024.
   * - 0x108 + 16L
     - ``HEIGHT[L]``
     - RW
     - 0
     - Height of level L in pixels, bits 10:0, 1 to 1024.

``CTRL``, ``BASE``, ``WIDTH`` and ``HEIGHT`` are shadow registers in the fabric domain. Writing them changes nothing in the core until an apply. ``STATUS``, the counters and ``STATUS.ENABLED`` are copies of core state that are refreshed continuously by a handshake, so they are at most 20 fabric cycles old. They are not refreshed while the core is in reset and keep their last values until at most 20 fabric cycles after ``core_rst_n`` rises. ``STATUS.IDLE`` is high when the core holds no point, miss or result.

Apply
~~~~~

Writing 1 to ``APPLY`` copies the shadow registers into a snapshot register and sends the snapshot to the core through a four-phase request and acknowledge handshake. The snapshot is held stable until the acknowledge, and it has no reset. ``APPLY`` and ``STATUS.APPLY_PENDING`` read 1 from the write until the core has applied the snapshot and the acknowledge has returned.

The core takes the request as follows:

1. It takes the request when it sees it and holds it, and it reads the snapshot until it loads it in step 5. A core reset before step 6 leaves the request up, and the core takes it again after the reset.
2. It stops taking beats at the next query boundary. A query that has started is taken to its end.
3. It waits until every point taken before the boundary has left on ``m_axis`` as a result.
4. If ``CTRL.FLUSH`` is set, it flushes every partition's cache, so every later lookup misses.
5. It loads the configuration. If ``CTRL.CLEAR`` is set, it also clears ``READ_ERROR``, ``STRAY_RESPONSE``, ``TLAST_ERROR`` and the three counters.
6. It acknowledges, and takes beats again if ``ENABLE`` is set.

Clearing ``ENABLE`` therefore also acts at a query boundary. An ``APPLY`` written while an apply is still pending is merged: the shadow registers are copied again and sent as soon as the first handshake has finished, so the last values written are always applied.

If no apply is pending when ``APPLY`` is written, a query whose first beat is taken more than 6 fabric cycles after the end of that write's data phase runs with the new configuration. An earlier query may run with the old one.

Reset state of the core: disabled, every base, width and height zero. After reset, software writes the level registers and ``CTRL.ENABLE`` and then ``APPLY``.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Covers
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - The two-stage reset synchronizer, four spine stages to the farthest partition, the partition's edge register and clock-gate wake-up, and the partition's own four-cycle reset extension.
   * - ``fabric_rst_n``
     - 8 ``fabric_clk`` cycles
     - The two-stage reset synchronizer and the data phase of a transfer captured before the reset.

A reset of one domain alone:

* ``core_rst_n`` alone returns the core to its reset state. Every query in progress is lost, every outstanding read is abandoned, the caches are invalidated and the configuration returns to disabled. The stream and AXI ports accept nothing while the core is in reset. The fabric's registers keep their values, and an apply written while the core is in reset completes on the AHB and stays pending until the core leaves reset and takes it. So does an apply that the core holds but has not yet loaded when the reset comes. A core reset in the few cycles after a load, before the acknowledge has reached the fabric, can have the same apply made once more after the reset. Software applies again after a core reset.
* ``fabric_rst_n`` alone returns the shadow registers and ``APPLY`` to zero. The snapshot keeps its value. The core keeps its configuration and goes on processing. If the core had already seen an apply request, it completes that apply with the snapshot, which stays unchanged until the load. If the reset cut the request before the core saw it, the apply is not made. A new apply after the reset waits until the core has finished any apply that it still holds. The core never loads a partial or reset snapshot.
* Both resets together, with both pins low at one time for at least 3 ``fabric_clk`` cycles, return the block to its reset state. Resets that overlap less act one after the other, each as described above.

The first access after a reset ends: a beat on ``s_axis`` is taken only once the block is enabled by an apply. An AHB transfer in the first cycle after ``fabric_rst_n`` rises completes, with wait states if needed.

Contention and ordering
-----------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two corners of one point on one pixel
     - Cannot happen. The four corners have distinct x and y parities, so they are in distinct banks and are distinct pixels.
   * - Two points of one head on one pixel
     - The second hits if the first's fill is installed, and otherwise merges onto the first's MSHR. One read is issued.
   * - Two heads on one pixel
     - Each partition has its own cache, so each issues its own read.
   * - A lookup and a fill in one set
     - A fill writes in a two-cycle bubble with no new point. A lookup before the bubble reads the old line completely. A lookup after it sees the new tag.
   * - Back-to-back fills to one set
     - Each reads the tag word that the previous fill wrote, so both are installed. The victim is an invalid way (way 0 first), else the least recently used way. Fills that wait together are installed in any order.
   * - A miss on a pixel whose fill is being installed
     - The MSHR stays matchable until its tag write, so the miss merges and the pixel is not fetched twice.
   * - More missing pixels than MSHRs
     - The corner waits and is looked up again once an MSHR is free. Replays have priority over new points.
   * - Misses of several heads in one cycle
     - Each head queues its own. The AR channel serves the heads round-robin, so the order of reads between heads is free.
   * - Responses out of order
     - Allowed across IDs. Results still leave in query order.
   * - An error response, then OKAY for the same pixel
     - The error completes its corners with zero and installs nothing. The next request misses and fetches again, and its OKAY data is installed.
   * - A flush or an apply against traffic
     - Both act at a query boundary once the block has drained, so no point sees a partial change.
   * - A core reset against an open transfer
     - The transfer is abandoned, as ARESETn requires of every AXI interface.
   * - A fabric reset against an AHB transfer
     - The transfer is abandoned. The core's configuration is unchanged, or is the complete snapshot of an apply it had already seen.
   * - A TLAST before the sixteenth beat
     - The beat is taken as the query's last real point. The block completes the query with points whose four corners are masked and sets ``STATUS.TLAST_ERROR``. The port can still take beats of the next query until the padding has started, and ``s_axis_tready`` is then low until the padding ends. The query's eight results come out as usual.
   * - No TLAST on the sixteenth beat
     - The sixteenth beat closes the query. Later beats are taken and dropped up to and including the next beat with TLAST, and ``STATUS.TLAST_ERROR`` is set.

Throughput
----------

With every lookup hitting and the result stream ready, the block takes one beat every 16 / ``LANES`` core cycles, so one query every 64 cycles at the block's four lanes (32 at eight). Every head sustains that rate, the farthest as well.

Port timing
-----------

Each stream and AXI interface of ``mezdra_das`` has a register slice of two entries at its ports. Every output of these interfaces comes from a flop, the result stream's data, ID and TLAST through one select between the slice's two entries, and no input reaches an output in the same cycle. Each slice adds one ``core_clk`` cycle: a beat reaches the sample logic, a read leaves for the scratchpad, a response reaches the fill logic and a result leaves on ``m_axis`` one cycle later than it would without it. A slice passes one transfer every cycle while the far side is ready. When its output stalls, it takes one more transfer, and its ready is low from the next cycle until that transfer has moved on.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Low in func mode. High in shift mode, where both clocks run at 10 ns and every clock gate is held open.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - The top's own four chains. ``scan_out`` is tied low in the RTL and connected by scan insertion. With ``scan_en`` low, ``scan_in`` is ignored.
   * - ``head_scan_in``, ``head_scan_out``
     - in, out
     - 32, 32
     - Chain ``k`` of partition ``h`` runs from ``head_scan_in[4h+k]`` to ``head_scan_out[4h+k]``. Both pass the top through an AND with ``scan_en``: with ``scan_en`` low the partitions' chains see 0 at their inputs, ``head_scan_in`` is ignored and ``head_scan_out`` is 0.

Head partition ports
--------------------

``das_head`` is clocked by ``core_clk`` alone. Every port is registered inside the partition at its edge, and no handshake is combinational across the spine. The edge registers of ``rst_n``, ``smp_valid``, ``smp_data``, ``res_credit`` and ``ctl_flush`` are on the ungated clock, so nothing sent to a sleeping partition is lost.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset from the top, already synchronized.
   * - ``smp_valid``
     - in
     - 1
     - One point.
   * - ``smp_data``
     - in
     - 47
     - The point, ``smp_t``.
   * - ``smp_credit``
     - out
     - 1
     - One pulse per point that leaves the partition's eight-point input queue. The top starts with eight credits.
   * - ``miss_valid``
     - out
     - 1
     - One miss.
   * - ``miss_data``
     - out
     - 24
     - The missing pixel and its MSHR, ``miss_t``.
   * - ``fill_valid``
     - in
     - 1
     - One fill, taken in any cycle.
   * - ``fill_data``
     - in
     - 131
     - The fill, ``fill_t``.
   * - ``res_valid``
     - out
     - 1
     - One result beat.
   * - ``res_data``
     - out
     - 256
     - The saturated result of one query.
   * - ``res_credit``
     - in
     - 1
     - One pulse per result beat that the top has passed on. The partition starts with two credits.
   * - ``ctl_flush``
     - in
     - 1
     - Clears every valid bit. The top sends it only while ``stat_idle`` is high.
   * - ``stat_idle``
     - out
     - 1
     - High when the partition holds no point, miss, fill or result, owes no result credit and has no flush pending. Low during reset. From ungated flops.
   * - ``stat_hit``
     - out
     - 1
     - One pulse per point whose unmasked corners all hit at their first lookup.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Four scan chains. ``scan_out`` is tied low in the RTL and connected by scan insertion.

Spine formats, least significant field first:

.. list-table::
   :header-rows: 1

   * - Format
     - Fields
   * - ``smp_t`` (47 bits)
     - ``x0[9:0]``, ``y0[9:0]``, ``fx[5:0]``, ``fy[5:0]``, ``mask[3:0]``, ``weight[7:0]``, ``level[1:0]``, ``last``. ``x0`` and ``y0`` are the low 10 bits of the top-left corner. ``mask[k]`` is set for a corner inside the map.
   * - ``miss_t`` (24 bits)
     - ``x[9:0]``, ``y[9:0]``, ``level[1:0]``, ``mshr[1:0]``.
   * - ``fill_t`` (131 bits)
     - ``pixel[127:0]``, ``error``, ``mshr[1:0]``.

Inside the partition a corner pixel ``(x, y)`` is in bank ``{y[0], x[0]}``, set ``{y[3:1], x[3:1]}``, with tag ``{level, y[9:4], x[9:4]}``. Each missing pixel is requested once per MSHR, and the top answers every request with exactly one fill to the same MSHR.
