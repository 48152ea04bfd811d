r26: the top at the die-area goal, with a 31 um strip
======================================================

The top's die is 102,520 um2 (392.256 x 261.360 um) against the goal of at most 92,000 um2. At 3:2 the die's height sets its area, and the slice rows and the row channel leave the strip at most about 31.6 um for the goal. r17 tried a 30 um strip three times (trials k, l and t) and none routed. The floor plan has changed since (the select pipeline's merge gates go with their pair registers, the write queue stands in a grid, the clock tree and the ECO stage are new), so this run tried the 31 um strip again on the current flow, read why it did not route, and changed the placement of the packer's input registers. Each trial ran the flow's stage scripts from the floor plan in a worktree of commit 0bb0aec whose ``flow/xfb_top.tcl`` (and, from a3 on, the tree builder's options and the ECO stage) held the changes below, on the partitions of r17 (the same abstracts and views as r24). Trial a5's arrangement is committed (1c756a9).

The outline
-----------

With ``STRIP_HEIGHT 31.0`` the floor plan gives a die of 371.088 x 247.320 um (91,777 um2, 1.500 : 1), a strip 31.32 um tall and a west column 40.07 um wide. The partitions keep their channels (slice gap 2.16 um, row channel 11.84 um, packer channel 11.66 um); slice 2 stands at (42.336, 33.408) um, slice 3 at (160.272, 33.408) um, the north row 111.744 um higher, and the packer at (287.712, 33.408) um.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against the one before
     - Global route
     - Detailed route
   * - st31
     - r24's scripts with the 31 um strip
     - 2,413 gcells over, in the packer channel and the strip below it (x 260 to 300 um, y 20 to 100 um), and wires led over the packer's west part, where the top has no horizontal track
     - not started
   * - a1
     - each result bit's packer input register (``u_select.res_data``), with its merge and hold gates (640 registers, 2,560 cells), moved beside the east pair's register of the same bit, under slice 3's pin
     - 44 gcells over in the flow's route stage, all at the row channel's west wall
     - 811 violations after the first call's six rounds and 1,053 after the second, rising; stopped. The places with the most were at x 145 to 155 um, y 17 to 30 um, in the write queue's grid, over queue registers and their AO32 gates
   * - a2
     - a1, with the write queue's grid 80 x 10 um in place of 40 x 20 um (the same area, 15 um of the strip free below it) and each result register 4 um below the east pair's register
     - 106 gcells over, at the row channel's west wall
     - 13,796, 1,287, 7, 7, 7, 14 and 0 violations in the first call; 0 after the routed repair and after the ECO stage
   * - a3
     - a2, with each result register 10 um below the east pair's register and no stage of the clock tree longer than 60 um of wire (``CTS_BUFFER_DISTANCE``)
     - 64 gcells over
     - 13,147, 269, 3, 3, 2, 2 and 0 in the first call; 0 at the end
   * - a4
     - a3 with stages of at most 100 um
     - 108 gcells over
     - 12,801, 422, 7, 7, 5, 10 and 0 in the first call; 0 at the end
   * - a5
     - a4, with the ECO stage's slow-edge step also buffering a register-driven net whose loads have 40 ps of setup slack, in a free gap near the register
     - as a4 (the stages before the ECO stage are a4's)
     - 0

Trial st31 ran its global route from the clock tree stage's database by a script of its own at four threads; the others ran the flow's stages at eight threads (a1's first three stages at four).

What crosses the strip
----------------------

The cut report (``flow/cuts.tcl``, which now also counts the strip at slice 3's east edge and at the packer's west edge) after detailed placement:

.. list-table::
   :header-rows: 1

   * - Cut
     - Free tracks
     - r24 (45 um strip)
     - st31
     - a1
     - a2
   * - Strip, between the slice columns
     - 2,558 at 45 um, 1,766 at 31 um
     - 1,227
     - 1,273
     - 1,167
     - 1,151
   * - Strip, at slice 3's east edge
     - the same
     - 1,247
     - 1,035
     - 703
     - 721
   * - Strip, at the packer's west edge
     - the same
     - 1,224
     - 956
     - 691
     - 699
   * - Packer foot
     - 3,801
     - 998
     - 998
     - 739
     - 726

Traced back through buffers to the cell that drives them, the 1,247 wires at slice 3's east edge in r24 were two for each result bit: 431 from the merge gates (OA331), 298 from the hold gates (OR2), 277 from pair registers and 126 from the result registers themselves. The packer's input register of a bit takes the bits of both pairs and feeds its own output back while the packer waits (``res_data <= load_last ? merged_last : res_data``). Beside the packer's foot, with its gates placed between, either both pairs' bits ran east or the merged bit ran east and the held value came back. Beside the east pair's register only its output runs on to the packer, and the cut holds one wire a bit.

Trial a1 moved those registers into the strip's top band, which the pair registers, their merge gates and the south slices' port registers already filled (85 to 95% of each 5 x 5 um bin under both south slices), and its detailed route failed in the write queue's grid: at 40 x 20 um, 6 um below the slices, the grid took 20 of the strip's 31 um under the gap between the slice columns, where the west pair's 640 bits pass.

Timing of the trials
--------------------

Trial a2 routes clean at the die-area goal but does not meet timing. The flow's own figures, extracted (these are not sign-off results):

.. list-table::
   :header-rows: 1

   * - Figure
     - r24 (45 um strip)
     - a2 (31 um strip)
   * - Setup after the route stage's repair
     - -198.7 ps
     - -169.9 ps
   * - Clock delay cells of the ECO stage (packer, slices 0 to 3)
     - 3, 2, 3, 0, 0
     - 2, 2, 1, 0, 0
   * - Rounds of the ECO stage's routed repair kept
     - 11 of 20
     - none of 10: in most rounds most of the cells did not route
   * - Setup after the ECO stage
     - -14.5 ps (TNS -29.2 ps)
     - -91.5 ps (TNS -4,992 ps)
   * - Hold after the ECO stage
     - +3.4 ps at sign-off
     - +5.7 ps
   * - Pins over the 320 ps slew limit
     - 4
     - 49 (worst ``rebuffer2525/A``, 389.9 ps)
   * - Cells after routing
     - 36,787, of them 5,516 hold buffers
     - 34,673, of them 8,275 hold buffers

These come from the final stage's report, with SS and FF loaded together. Timed with SS alone, setup is -93.6 ps (TNS -5,260 ps), and the misses by endpoint group are: 110 write queue arrival registers from the ``sw_*`` ports (worst -93.6 ps), 14 slice 0 port registers from the fabric reset synchronizer (-91.5 ps), 27 port write-data registers (-55.4 ps), 172 pair registers behind the slices' ``res_valid`` (-41.6 ps) and a few clock-gate enables and scan inputs.

Read on the worst of them:

- ``sw_data[99]`` to ``u_ingress.u_write_queue.arrival_data[111]`` carries six hold buffers (272 ps at SS). At FF the register's clock comes 95 ps after the ports' reference (498.0 against 403.2 ps), at SS 73 ps before it (686.6 against 760.1 ps). Its clock path runs from ``clkbuf_4_0_0_clk`` at (177.9, 31.9) um back west to ``clkbuf_5_0_0_clk`` at (40.8, 78.3) um on one stage, 128.8 ps at FF for a BUFx4 load, and wire delay falls less from SS to FF than cell delay. In r24 the same register's clock came through cells alone, 117 ps before the reference at SS, and the path carried no hold buffer (+115.2 ps at SS).
- The west pair's bits now run about 118 um from each pair register's output to the merge gates under slice 3; most of the slew misses are on them (``u_select.pair_data[241]`` QN, 379.1 ps).
- The routed repair found no room for its buffers in the strip's top band and undid every round.

Trial a3 bounded each stage of the tree at 60 um of wire. The input padding went (no ``sw_*`` path among the misses), but the tree grew: its latest register at 1,125.8 ps against 726.5 ps in a2 at the tree stage, the ports' reference at 1,004.1 ps against 799.9 ps in r24 at SS after routing. With 5% of derate on each side of every clock path, the AXI ports' paths to and from the packer, whose budgets leave a few picoseconds, lost about 70 ps together: ``axi_awready`` into the packer -42.5 ps and ``axi_wdata`` out of it -26.4 ps, where only their sum can move with the packer's clock. Trial a4 bounded the stages at 100 um: the tree's latest register came at 784.6 ps at the tree stage, no clock delay cell was needed ahead of any partition, and setup was -5.9 ps, but 14 pins were over the slew limit, all on nets from single-width pair registers that drive 70 to 80 um to a merge gate, a repeater and another pair register's scan input, each with 236 ps or more of setup slack. Trial a5 buffered such nets in the ECO stage (39 nets split, 3 held).

.. list-table::
   :header-rows: 1

   * - Figure
     - a3
     - a4
     - a5
   * - Setup after the route stage's repair
     - -69.5 ps
     - -19.0 ps
     - -19.0 ps
   * - Clock delay cells of the ECO stage (packer, slices 0 to 3)
     - 1, 1, 1, 1, 0
     - 0, 0, 0, 0, 0
     - 0, 0, 0, 0, 0
   * - Setup after the ECO stage
     - -42.5 ps (TNS -441.0 ps)
     - -5.9 ps (TNS -8.4 ps)
     - -5.9 ps (TNS -9.9 ps)
   * - Pins over the 320 ps slew limit
     - 0
     - 14 (worst ``rebuffer2380/A``, 365.0 ps)
     - 0
   * - Cells after routing
     - 38,384, of them 6,039 hold buffers
     - 32,414
     - 32,447, of them 5,689 hold buffers and 515 clock buffers

Trial a5's arrangement is committed: 6e6db0c (the tree builder's option), 1c756a9 (the floor plan, the tree's bound and the ECO stage's step) and f125552 (the bump feeds of the new outline, regenerated by ``flow/power_sources.py``).

Sign-off of trial a5
--------------------

The committed flow was run again in the working build from the floor plan (``make final-xfb_top THREADS=8``, commit 57442a6): the final DEF, netlist, SPEF and GDS came out identical to trial a5's (SHA-256 ``8fde27ac...``, ``8055436f...``, ``c5e68647...``, ``380653035fb6...``), so the whole sign-off run made on trial a5's build at that commit stands for it (``signoff run signoff/xfb_top.toml --record``, 43 minutes at ``-j 4``)::

    PASS  electrical   13 of 13 items passed
            slew/func/SS: 0 pins over; worst rebuffer2113/A 0.2877 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.029088 ns (at least 0), scan_in[6] to u_slice1/scan_in[2]; 11 of 13052 endpoints miss, by 0.18 ns in all
    PASS  ir           2 of 2 items passed
            drop/VDD: 0.75486 % (at most 2), 5.28 mV at u_slice0 (100.224, 193.029)
            drop/VSS: 1.2676 % (at most 2), 8.87 mV at u_slice0 (100.224, 195.345)
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
            die_area_um2: 91777 (at most 92000)
    SIGNOFF FAIL xfb_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

Hold is met (+10.1 ps), and so are LVS, routing, clocks (port skew 16.4 ps at SS against 44.4 ps), levels and the goals. The misses are input ports: ``scan_in[4]`` to ``[6]`` into slice 1 (worst -29.1 ps) and the AXI inputs into the packer (``axi_awready`` -20.7 ps, ``axi_bvalid`` -18.2 ps); the packer's AXI outputs keep 95.8 ps. The flow read -5.9 and +1.1 ps on the worst two. On the ``axi_awready`` path the ports' reference, the register at the mean clock arrival, lies at 762.0 ps at SS in the flow and at 792.3 ps in sign-off, and the packer's clock pin at 305.5 and 314.2 ps: the flow reads the top's 790 ps tree about 30 ps shorter against the partitions' pins than sign-off does.

Trial a6 (a copy of the committed flow, not committed) took the flow's reference pin as the register nearest the slow corner's mean, since with both corners loaded the flow ranks the pins by their worst distance from either mean, while sign-off times one corner at a time. The reference moved by 8 ps (769.8 ps), and the flow read -6.1 ps on the same path after the ECO stage: most of the 30 ps lies in the flow's own reading of the long tree.

The project's own checks on this layout (the working build, commit 57442a6):

- Flat timing (``make check-flat-timing``): setup -15.5 ps on 7 ends at SS in functional mode (``scan_in[6]`` into slice 1, the AXI inputs into the packer, slice 1's ``res_valid`` to a pair register), met in shift mode; hold +10.1 ps at FF; every partition input within its minimum input delay in all four sessions (r24 had 662 early at SS).
- Flat skew (``make check-flat-skew``): 66.5 ps at SS and 48.2 ps at FF against 100 ps (r24: 160.1 and 86.5 ps). No clock delay cell stands ahead of any partition.
- Idle power (``make check-power``): 14.57% of full load (3.35 of 23.01 mW at TT).
- Floor plan (``make check-floorplan``): the outline is 1.5004 : 1, and every target passes.
- Spares, SLVT, scan flush and reset (``make check-own``): pass, but for the packer's region r3c3, which is not this run's.

The B0 top ECO stopped on this A0: the routed repair had folded the inverter ahead of ``u_apb_regs.apb_prdata[12]`` into a NAND3, and the ECO looked for that inverter. It now complements A0's read data with a spare inverter where the inverter is gone (6a3b4b9); the B0 netlist is proved equivalent to the patched RTL, and B0's GDS equals A0's through M1 (20 layers compared, 0 differ). The B0 top's first whole sign-off run on it failed routing on two markers, a corner spacing and an end-of-line spacing on M2 on each side of a clearing-write net (``_13083_`` against ``_03168_`` and ``net3387`` at 336.553, 14.445 um), which the ECO's own rule check had listed among its 152 markers (the other 148 are dead ends at the stubs, which sign-off does not count); the run was stopped. The ECO now routes such neighbours again from their own vias onto M1, with the change's wires standing (95276d8): the rule check then lists no spacing marker, B0 is still equivalent and still equal to A0 through M1.

The B0 top's whole run on the rebuilt ECO (``make b0-signoff-xfb_top SIGNOFF_RECORD=--record``, commit 95276d8, 52 minutes beside a CI run)::

    PASS  frozen       7 of 7 items passed, 233 s
    OPEN  slack        35 of 36 items passed, 626 s
            fail setup/func/SS: -0.029089 ns (at least 0), scan_in[6] to u_slice1/scan_in[2]; 11 of 13053 endpoints miss, by 0.18 ns in all
    PASS  routing      6 of 6 items passed, 967 s
    PASS  drc          3 of 3 items passed, 2900 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF OPEN xfb_top_b0 (not signed off): 28 passed; open: slack; not applicable: lock, antenna, rebuilt, faults, record

Its setup miss is A0's, listed for B0 too. ``make handoff`` then built both steppings' views from this top, 13 files each, and both SDCs of each pass their check.

The slice's B0 configuration was then run with the release bars from the B0 copy (``cd build/b0/src && signoff run signoff/xfb_slice_b0.toml --release``, commit 47d3542)::

    SIGNOFF PASS xfb_slice_b0: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The packer's B0 configuration has not had a ``--release`` run. One started from the project's root, not from the B0 copy, read A0's RTL and bench against B0's layout and failed (rtl, gatesim, slack, record); it judged nothing of B0 and is not counted.

What follows
------------

- Close the 29 ps at the input ports. The packer's clock can come later by about 25 ps (its AXI outputs keep 95.8 ps); slice 1's cannot until its ``res_valid`` reaches the pair registers sooner (-0.7 ps in flat timing). The flow's ECO stage judges with the flow's reading of the tree, about 30 ps short of sign-off's at these ports, and needs that margin on port paths.
- Then the whole top sign-off and the B0 top's again, and ``make signoff`` from a clean checkout.
