r16: the top on the revised floor plan, and a grid for its IR share
==================================================================

The partitions were re-planned for their die-area goals (r13 for the slice), so the top was floored again at 3:2 around them, with a 30 um strip and a west column, and given a new supply grid for its 2.0% IR share. Both partitions were rebuilt first with the spare stubs of r15 and the derived minimum input budgets. The top reached placement and global routing with its area goal met and its drop well inside its share, but its detailed route did not converge, so it has no routed database and no sign-off run. The routed top of record is still r12's.

Partitions
----------

- Slice: trial E of r13 (strip of five rows under the banks), 115.776 x 99.900 um (11,566 um2), 50.9% at placement and 57.6% after routing, spare stubs on all 988 spare pins. The whole sign-off run passed with ``--record``: ``SIGNOFF PASS xfb_slice: 28 passed``, setup +42.1 ps at SS, hold +18.6 ps, 32.4 mW.
- Packer: two slice rows and the row channel tall (211.68 um), at the least area of its die goal, 78.192 x 211.680 um (16,552 um2), 47.3% at placement and 52.5% after routing. On this column the AXI ready paths into the AW and W registers' clock gates missed setup by 30.6 ps on global routes and 12.1 ps after routing, because those gates stand about 190 ps ahead of the mean arrival that the AXI budgets count from. Two BUFx2 ahead of each of the 94 gates' clock pins, added in the tree stage, brought the final setup to +10.6 ps. The delayed registers cost hold buffers at their data inputs: 6,749 hold buffers against 5,289 without the delays and 6,488 in r12 (the new minimum input budgets saved 1,155 of r12's, the gate delays took more back).

Cells by kind, from the stage reports (the slice counts once; the unit has four):

.. list-table::
   :header-rows: 1

   * - Level, stage
     - Logic
     - Scan flops
     - Spares
     - Placement buffers
     - Scan-enable buffers
     - Clock buffers
     - Hold buffers
     - All
   * - Slice, detailed placement
     - 6,565
     - 2,513
     - 342
     - 1,939
     - 0
     - 0
     - 0
     - 11,359
   * - Slice, after routing
     - 6,569
     - 2,513
     - 342
     - 1,782
     - 165
     - 475
     - 2,012
     - 13,858
   * - Packer, detailed placement
     - 24,160
     - 11,012
     - 1,296
     - 4,566
     - 0
     - 0
     - 0
     - 41,034
   * - Packer, after routing
     - 24,398
     - 11,012
     - 1,296
     - 4,522
     - 481
     - 1,947
     - 6,749
     - 50,405
   * - Top, detailed placement
     - 11,436
     - 5,299
     - 1,440
     - 12,097
     - 0
     - 0
     - 0
     - 30,272
   * - Top, clock tree stage
     - 11,439
     - 5,299
     - 1,440
     - 9,372
     - 301
     - 569
     - 5,855
     - 34,275

As placed, the unit has 4 x 11,359 + 41,034 + 30,272 = 116,742 cells against about 105,000 planned; 12,097 of the top's are buffers that placement puts on its long buses.

The packer's whole sign-off run (``signoff run signoff/xfb_packer.toml -j 4 --record``, on commit 7838a68's build with two delay buffers a gate) passed 25 checks and failed two. Its lines::

    PASS  slack        30 of 30 items passed, 1102 s
    FAIL  clocks       8 of 10 items passed, 3586 s
            fail port_skew/func/SS/clk: 0.064473 ns (at most 0.0444), u_egress.w_data[500]$_DFFE_PP_/CLK at 0.5233, mean 0.4588; 512 of 5201 port registers over
            fail port_skew/func/TT/clk: 0.045537 ns (at most 0.0444), u_egress.w_data[26]$_DFFE_PP_/CLK at 0.3669, mean 0.3214; 6 of 5201 port registers over
    PASS  ir           2 of 2 items passed, 3564 s
    PASS  drc          3 of 3 items passed, 3803 s
    PASS  gatesim      24 of 24 items passed, 4133 s
    SIGNOFF FAIL xfb_packer (not signed off): 25 passed; failed: clocks, goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup was +15.0 ps at SS and hold +1.7 ps, the IR drop 0.094%, 5.29 mW. ``goals`` failed only on the pending row of the old die-area miss, which the new outline meets (16,552 um2). ``clocks`` failed because the delayed gates move the W data port registers behind them up to 64 ps after the mean arrival, against a port-register window of 44.4 ps: the tree does not balance those registers against the rest once the delay sits ahead of their gate.

A trial with one delay buffer a gate (the same scripts with ``GATE_CLOCK_DELAY_COUNT`` at 1, not committed) routed to +1.2 ps of setup in the flow's report with 5,706 hold buffers, and ``signoff run --only slack,clocks`` passed slack 30 of 30 items; its clocks check had not finished when the session's runs ended, so whether one buffer keeps the port registers inside the window is still open.

Floor plan
----------

The outline code now sizes the strip (30 um, for the 6,203 um2 of routed top cells of r12 and the strip cut) and lets the west column take what the 3:2 outline leaves. With the 99.9 um slice that is 38.45 um, against the 15 to 20 um that the plan expected. The die is 369.360 x 246.240 um, 90,952 um2, under the goal of 92,000.

A first trial widened the gap between the slice columns to 6 um so that both columns' middles fell on a 10.8 um M7 pitch. The gap then had rows, placement buffering put about 800 buffers in it on the way to the north slices, and global routing overflowed 10,681 gcells around it. The gap is back at 2.16 um with no rows, and the M7 pitch is fitted to the columns instead (10.447 um).

Supply grid and IR
------------------

The r12 drop map was read by layer first (the floor plan document has the table): making M6 nearly ideal cut r12's worst drop from 22.3 to 5.3 mV, against 14.5, 17.8 and 20.1 mV for M8, M7 and M9. Sign-off's analysis takes each partition pin's current from the middle of the pin, and the slices' 0.288 um M6 pin straps carried it 3.5 to 7.3 um to the nearest M7 strap. The new grid puts a VDD M7 strap over the middle of each slice column with its VSS strap beside it, and M8 and M9 straps (at the deck's 2 um width limit) at 6.4 and 8 um. With the solver run on the placed top (5_cts) at the r13 slice's power of 32.4 mW and r12's other powers, the worst drop is 5.0 mV (0.72%) on VDD and 8.6 mV (1.22%) on VSS, against the top's 2.0%. This is our own run of the solver, not sign-off's check, which needs the routed top.

Routing
-------

Global routing first asked for more than before. ``ROUTE_MAX_OVERFLOW`` went from 8 to 100 gcells and ``ROUTE_MIN_SETUP_SLACK`` from -250 to -400 ps, each after reading what was over:

- 26 gcells over by one or two tracks on the first global route, 84 after repair on global routes. 56 of them lie at the row channel's west mouth, where slice 0's write-data port registers stand in the channel beside their pins and the write data come in from the west column; 28 are gcells of no capacity at the packer channel's edges.
- Setup on global routes -377.6 ps and hold -147.6 ps, against -75 ps at the tree stage: global routes put the top's mean clock arrival at 1,115 ps against 802 ps at the tree, and the input budgets count from it. The worst paths go from ``scan_in`` ports and the port registers to the north slices.

Detailed routing then did not converge. Lines from the route stage::

    [INFO GRT-9011] Tightest area (44.5, 143.6) (46.7, 145.9) um: 141% of what detailed routing can fill; 8.5% of the die is above 100%.
    [INFO DRT-0199]   Number of violations = 182503.
    [INFO DRT-0199]   Number of violations = 108857.
    [INFO DRT-0199]   Number of violations = 80152.

The run was stopped after 20 minutes at 80,152 violations. A detailed route of one iteration from the same tree stage, written out for its rule report, located its 97,942 violations: 52,176 in the strip (mostly shorts and end-of-line spacing on M2 and M4), 19,775 in the packer channel (M3, M5, M7), 18,517 in the west column and 7,428 in the row channel; 40 lay over the partitions. So the top's own areas are short of routing room, although the global router, which counts every track as usable, found them nearly within capacity. The placement picture shows why: the strip and the lower west column are full, while the west column beside the north slices is nearly empty.

A trial global route from a placement at density 0.30 (against 0.50), with every layer from M2 to M6 adjusted by 0.3 so that the router counts roughly the tracks that detailed routing can use, found 12,302 gcells over capacity, mostly on M2, M4 and M6: 4,485 in the strip, 4,110 in the row channel, 1,758 (vertical) in the packer channel and 622 in the west column. The row channel is over along its whole length. Its cuts hold only 195 wires with pins on both sides (cut table), so most of its demand is wiring of the north slices' own pins, their port registers and the result buses that leave those pins, which the router runs along the channel rather than down over the south slices on M7. This trial was not committed; it ran from the flow's scripts with those two settings changed.

What follows
------------

- The global router must see the capacity that detailed routing has: layer adjustments on M2 to M6 before the next top route, judged at global route. With them the row channel is the worst place, so the north slices' result buses must leave it at once on M7, and their port registers need more room than an 11.84 um channel gives, for example in the west column or beside the slices' pins in the strip's place.
- The top's logic must spread over the whole west column (a lower placement density than 0.50, or the row channel open to the placer beside it), and slice 0's port registers must not stand at the row channel's mouth.
- Only then detailed routing, the ECO stage, the whole sign-off, and the flat checks on the new partitions.

Not checked in this run: the top's timing after routing, its sign-off (IR, DRC, LVS, levels), flat timing and skew, idle power, spares, scan flush and reset on the new top. The B0 packer ECO on the rebuilt packer stopped at its first step: the A0 netlist no longer holds the AND4 gate that change 1 taps (``placed`` of buffer 3). Timing repair on the new column merged it with its neighbour into one AO32x1 (``_40382_``, inputs ``!fits[0]``, ``!fits[3]``, ``may_place`` and two internal nets). The gates that B0 taps need to stay as synthesized in A0 (kept from repair in the packer's flow), or the ECO must find the function another way.
