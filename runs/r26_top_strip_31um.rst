r26: the top at the die-area goal, with a 31 um strip
======================================================

The top's die is 102,520 um2 (392.256 x 261.360 um) against the goal of at most 92,000 um2. At 3:2 the die's height sets its area, and the slice rows and the row channel leave the strip at most about 31.6 um for the goal. r17 tried a 30 um strip three times (trials k, l and t) and none routed. The floor plan has changed since (the select pipeline's merge gates go with their pair registers, the write queue stands in a grid, the clock tree and the ECO stage are new), so this run tried the 31 um strip again on the current flow, read why it did not route, and changed the placement of the packer's input registers. Each trial ran the flow's stage scripts from the floor plan in a worktree of commit 0bb0aec whose ``flow/xfb_top.tcl`` held the settings below, on the partitions of r17 (the same abstracts and views as r24). The committed floor plan is unchanged: it keeps the 45 um strip of r24.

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

Trial st31 ran its global route from the clock tree stage's database by a script of its own at four threads; a1 and a2 ran the flow's stages at eight threads (a1's first three stages at four).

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

Timing of trial a2
------------------

Trial a2 routes clean at the die-area goal but does not meet timing. The flow's own figures at SS, extracted (these are not sign-off results):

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

The die-area goal stays open, and the committed floor plan keeps r24's 45 um strip, which signs off on every other check. The move of the result registers is committed as a floor-plan setting (``SELECT_RESULT_REGISTERS`` and ``SELECT_RESULT_DROP`` in ``flow/top_channels.tcl``) that the committed floor plan does not set.

What follows
------------

- A clock tree for the 31 um top whose stages run on cells rather than long wires, so that registers keep the same side of the ports' reference at SS and FF, then hold repair without the input padding.
- A buffer stage for the west pair's bits at the gap between the slice columns, and room for repair in the strip's top band (the pair, result and port registers in two rows of bins rather than one).
- Then the route stage and the ECO stage again, the whole top sign-off, the B0 top ECO and its sign-off.
