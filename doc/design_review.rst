Design review
=============

The plan was reviewed before design work by engineers who had no part in it, working from the requirements and the plan alone. Each finding below came with a failing case, and each is fixed in the specification. A second reading of the plan later added R11 to R15. The last column names the testbench run (``+test=NAME``) or the flow run that covers the finding. Runs marked not yet run are still open.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``axi_wready`` registered before use, a beat stays valid while ready is high again and is written twice; dropping valid after each beat halves the rate.
     - blocks a target
     - Raw ``axi_awready`` and ``axi_wready`` drive the load enables of the AW and W output registers. A registered copy drives the rest of the egress queue.
     - ``axi`` (random and every-other-cycle ready: each beat once, B count equals AW count), ``workload``
   * - R2
     - Filling at one write per cycle bounds a stream of 256-triangle workgroups at 1,011 cycles per 1,000 triangles, over the goal of 1,005.
     - blocks a target
     - The goal measures the drain rate: four slices filled, then their end descriptors, four rounds or more. The fill rate is stated (V + 2P writes).
     - ``workload`` (``FIGURE cycles_per_ktri``)
   * - R3
     - One buffer with a 1-dword stride needs 6 triangles to complete a beat, so the first write comes 19 cycles after the end descriptor. A workgroup with no triangle has no result to carry its last flag.
     - blocks a target
     - Each buffer's first beat of a workgroup is written partial as soon as its first records are placed. An empty workgroup sends one empty result with the last flag.
     - assertion in every run, ``latency`` (strides 1, 2 and 4, one to four buffers, zero and one triangle)
   * - R4
     - The next slice started early collides with the current one when the last triangles have bank conflicts, and waiting for the last index row costs 3 to 4 idle cycles.
     - blocks a target
     - The draining slice announces its end (``res_tail``) a fixed number of cycles ahead, from the rows it actually reads. The next slice is armed ahead and started by that announcement.
     - ``conflicts`` (conflicts at every boundary), assertion that no two slices present a result in one cycle
   * - R5
     - One current and one next beat for all buffers flush a partial beat at every buffer switch, below one beat per cycle.
     - costs margin
     - One partial beat with strobes for each buffer.
     - ``multibuf`` (writes per workgroup)
   * - R6
     - A root-gated partition with synchronous reset gets no clock edge in reset and keeps power-up values; a restart while the packer is idle is lost.
     - blocks a target
     - ``clk_en`` is forced on in reset, in test mode and while a command is pending. The minimum reset length covers synchronizer, reset register and gate.
     - ``resets`` (random start, minimum length), four-state reset check
   * - R7
     - ``presetn`` alone returns the start toggle to 0 and the fabric sees an edge. ``rst_n`` alone after an AW without its W leaves the L2 holding that AW.
     - blocks a target
     - Edge registers load the synchronized value in and after their own reset and ignore toggles during the other side's reset. ``rst_n`` is the AXI reset of both ends.
     - ``resets`` (each reset alone in mid-traffic, first access after each reset, sweep over a crossing transfer)
   * - R8
     - The B0 change adds 150 to 200 ps to the append loop against 100 ps kept, and any M1 routing breaks the base-layer XOR.
     - blocks a target
     - At least 250 ps of A0 append-loop slack after routing, proved by a trial ECO. No signal routing on M1, spare ties on M2 or above.
     - a bound of the period less 250 ps on the append loop (273.8 ps of slack after placement, run r04), trial B0 ECO (not yet run)
   * - R9
     - A narrow packer column fed only at its foot spends most of its vertical tracks on the input bus; at the strip's east end it needs 2,240 wires through a 770-track channel.
     - blocks a target
     - Packer column at least 45 um wide, bus split between the channel and the foot, track count at every cut in the floorplan. Revised in r17: at 78 um the column takes the whole bus at its foot on its own M3 and M5, since the split bus overfilled the 11.66 um channel (661 wires on 713 tracks). This revision has not had a review of its own.
     - top global route (r17: 46 gcells over, the packer channel carrying 3 wires), floorplan check script, packer sign-off (r17)
   * - R10
     - A one-cycle hold broadcast across the die leaves 100 to 230 ps, which skew can take.
     - costs margin
     - Hold is registered again beside each slice pair and the select pipeline. The packer's queue covers the two-cycle loop.
     - ``axi`` (long back-pressure: no lost or repeated triangle), routed timing (not yet run)
   * - R11
     - The begin of workgroup n+4 waits for slice n, and a ready that depends on the next slice blocks the end that would free it.
     - blocks a target
     - The front end offers begin n+4 only after end n was accepted. Descriptors enter a skid buffer, and an early begin waits there.
     - ``conflicts`` (begin n+4 during the drain of slice n, ends while all slices are busy)
   * - R12
     - A one-cycle overflow pulse is sampled by ``pclk`` about once in nine, and a plain toggle cancels for two stops within 10 ns.
     - blocks a target
     - The fabric holds an overflow request until a synchronized acknowledge returns, merging later stops. The ``pclk`` pulse is kept in A0 for B0.
     - ``overflow`` (three buffers stop on one triangle, the fourth on the next). The ``pclk`` pulse has no load in A0 and is not visible at the ports, so its own test comes with B0.
   * - R13
     - After ``rst_n`` alone the front end keeps its slice count while the unit restarts its own, so writes go to a gated slice and stale SRAM contents are written out.
     - blocks a target
     - The begin descriptor carries the slice. Writes and ends for slices with no begin since reset are discarded.
     - ``resets`` (reset after six begins, the front end carries on with slice 2)
   * - R14
     - A start command written while the fabric is in reset is accepted but never seen, and a snapshot in flight never completes.
     - blocks a target
     - Commands wait (``apb_pready`` low) while the fabric is in reset. A fabric reset ends a snapshot wait and sets ``ABORTED``.
     - ``crossings`` (``rst_n`` swept over a snapshot, a start and a restart; commands written during a long reset)
   * - R15
     - A drain length counted from writes is wrong when an index row is stale, so two slices present results at once and one is lost.
     - blocks a target
     - The announcement of the end of a drain comes from the rows actually read.
     - ``conflicts`` (stale conflicting index row 255), overlap assertion in the select pipeline

Review of the revised floor plan, IR shares and B0 pin access
-------------------------------------------------------------

After the first full pass (r10 to r12) the floor plan, the IR shares and the B0 pin access were revised and reviewed again in the same way, against the budgets and the first pass's figures.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - A 3:2 top around the revised partitions alone leaves a strip of about 20 um: 6,950 um2 for 6,203 um2 of routed top cells, and about 1,044 horizontal tracks for the 967 wires of the strip cut.
     - blocks a target
     - A west column for the ingress logic and a strip of about 30 um. The north slices' write data come along the row channel from the west column.
     - Top placement and global route with no overflow, the cut table in the floor plan document, the floor plan check (outline, channels); r16 (not met: the top's detailed route did not converge); r17 (routed with a 45 um strip, over the area goal); r26 (a 31 um strip and a 40 um west column, 91,777 um2, routed clean once each result bit's packer input register stands beside the east pair's register; floor plan check passes; the top's whole sign-off misses setup by 29.1 ps on 11 port endpoints)
   * - R17
     - The top's IR share cannot be met by widening M8 or M7, which are at the deck's widest, and the denser slice raises the drop on the old grid to about 27 mV against 14 mV.
     - blocks a target
     - The drop map was read by layer first (the slices' M6 pins were the limit under sign-off's model). A VDD strap over each slice column's middle, M8 and M9 straps two to three times as dense.
     - Drop analysis of each grid candidate at 2_pdn and on the placed top (0.72% and 1.22%, r16); the top's whole sign-off runs: 0.86% on VDD and 0.98% on VSS (r24), 0.75% and 1.27% on the 31 um strip's outline (r26), against 2.0%
   * - R18
     - A logic band east of a 2 x 2 bank block does not route: 1,024 read bits and about 290 write and address wires cross the east column on M6 alone, 104% to 114% of its free tracks.
     - blocks a target
     - The logic band stands between the two bank columns, each column's pin edge facing it.
     - Slice placement and global route with no overflow; r13 (no overflow, detailed route clean)
   * - R19
     - Slice pins under the banks cannot leave on M3, where the banks block it; crowding them into the band puts 1,016 wires on about 700 M7 tracks at the top.
     - costs margin
     - Pins under the banks are on M5 only and reach the band on M6 over the banks; M3 and M5 under the band.
     - Slice global route (r13), top global route over the south slices (r16: 40 of the top's 97,942 first-iteration violations lay over the partitions)
   * - R20
     - Spare pins with a via in A0 do not keep B0 frozen through M1: the router replaces the pin vias of every net that it reroutes (24 places in r09).
     - blocks a target
     - The B0 ECO connects to M2 stubs laid on every spare pin in A0 and never removes a V1 of an existing pin.
     - Trial B0 ECOs with ``--only frozen`` passing on the packer rerouted with stubs and on a stubbed copy of the r12 top (r14, r15); on the new A0 databases and the B0 whole runs not yet made
