r17: the top's routability on the revised floor plan
======================================================

r16 left the top unrouted: its detailed route stopped at 80,152 violations in the strip, the packer channel, the west column and the row channel. We rebuilt the partitions on this machine and ran the top again from the same scripts, then read what crossed each crowded cut in the routed layouts, and changed one cause at a time. Each trial ran the flow's stage scripts on copies of the database, from global placement or the floor plan to the route stage, at four to eight threads. The last arrangement is committed; the others were copies of the scripts with the settings named below.

Partitions
----------

The packer now takes its whole result bus at its foot, with its configuration pins on the foot's east part, and delays each AXI ready clock gate by one buffer instead of the two of r16. Both partitions were rebuilt with r19's spare stubs and run whole through the sign-off command with ``--record`` on the layouts of commit 0820b3f (``make THREADS=8``):

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, SS
     - Hold
     - IR drop, VDD / VSS
     - Port skew, SS
     - Die
   * - Slice
     - ``SIGNOFF PASS xfb_slice: 28 passed``
     - +44.9 ps
     - +19.1 ps
     - 0.338% / 0.332%
     - 25.9 ps
     - 11,566 um2
   * - Packer
     - ``SIGNOFF PASS xfb_packer: 27 passed``
     - +12.9 ps
     - +4.0 ps
     - 0.380% / 0.095%
     - 42.8 ps (64.5 ps in r16, with two delay buffers)
     - 16,552 um2

Lines from the packer's run::

    PASS  clocks       10 of 10 items passed, 1412 s
            port_skew/func/SS/clk: 0.042761 ns (at most 0.0444), u_egress.w_data[64]$_DFFE_PP_/CLK at 0.426, mean 0.3832
    PASS  gatesim      24 of 24 items passed, 1928 s
    PASS  mutants      2 of 2 items passed, 1994 s
    SIGNOFF PASS xfb_packer: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

An earlier whole run of the packer on the same layout failed only because the two port-skew rows of r16 were still in the pending list with nothing failing under them; they were removed.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against the one before
     - Global route (gcells over)
     - Detailed route
   * - a
     - none (r16's scripts on the rebuilt partitions)
     - 73, then 865 after repair on global routes
     - not started
   * - b
     - ``ROUTE_REPAIR_HOLD`` of 0 made to work in the route stage: it was set but never read
     - 337 after repair
     - not started
   * - c
     - the slices' input registers driven through CKINVDC inverters moved beside their pins too (97 of slice 0's and 110 of slice 1's write-data registers had stayed in the strip); no setup repair on global routes
     - 61
     - 8,321 after 6 iterations (row channel 4,544, packer channel 2,682, strip 813, west column 261)
   * - d
     - c with 30 iterations
     - 61
     - 4,891 at the sixth, then back to 8,327
   * - e
     - registers of slice 0's pins within 20 um of the row channel's west end in the west column
     - 100
     - 4,795 after 6 iterations, 6,012 after routed repair (row channel 3,643, packer channel 3,560)
   * - f
     - register chains followed through 16 repeaters, north slices' input registers in the strip
     - 7,915 (the packer channel's 313 registers and 1,604 buffers)
     - not started
   * - h
     - result bus all at the packer's foot, walls at both ends of the row channel
     - 598 (the packer's foot)
     - not started
   * - i
     - configuration pins on the east part of the packer's foot
     - 124
     - not started
   * - k
     - i with the north slices' registers beside their pins
     - 111
     - 20,353 (strip beside the packer channel, 16,827)
   * - l
     - k with the bus split again (upper half on the packer's west edge)
     - 52
     - best 2,428, 3,831 after routed repair (strip beside the packer channel, packer channel 2,919)
   * - m
     - l with 0.3 layer adjustments on M2 to M6 in placement and global routing
     - 13,455 (strip east of x 180, packer channel)
     - not started
   * - n
     - l with the upper half's select pair registers in the row channel
     - 10,009 (row channel)
     - not started
   * - o
     - k with a 45 um strip and a wall at the west end only
     - 151
     - best 1,232, 2,157 at the end
   * - s
     - o with every select pair register in the strip under the south slice's pin
     - 98
     - 16,744, 3,115, 474, 313 and about 200 through the routed repair
   * - t
     - s with the 30 um strip
     - 7,712
     - not started
   * - v
     - s without the west wall
     - 78
     - 7,408 after 5 iterations and falling slowly; stopped
   * - w
     - s with the west wall on M2 and M4 only
     - 395
     - not started
   * - x
     - s with the merge gates ahead of each pair register moved with it
     - 46
     - 13,857, 935, 200 in three iterations, 137 after the routed repair
   * - y
     - x with the tree's and the routes' clock wires estimated as M7 in place of M5
     - 46
     - the same tree as x, arrival for arrival; the tree builder prices its wires by the layers it routes on; stopped
   * - z
     - x without the west wall
     - 55
     - 6,449 after 5 iterations and falling slowly; stopped

Causes
------

The route stage's detailed routes were read cut by cut, counting the routed wires that cross a line and tracing each to the cells at its ends through buffers:

- Row channel, west mouth (trial e): 611 wires crossed it on 691 tracks (M2 250, M4 234, M6 127). They were the write data for both north slices, one wire for each buffered branch, coming in from the west column.
- Packer channel at y = 40 um (trial e): 661 wires on 713 tracks. 267 were the packer's own result bus, 207 were slice 1's outputs going down to the strip, 92 select logic and 64 slice 1's write data.
- Strip beside the packer channel (trial l): 1,481 wires crossed it (M2 544, M4 589, M6 348), twice the bus, because buffer chains zig-zagged across the line and the pair registers and their merge logic stood near the packer.
- Row channel and packer channel in trial o: 253 of slice 0's outputs ran east along the row channel and 281 of slice 1's down the packer channel, because the select pair registers that take them stood near the packer, not under the slices.

The pair registers of the select pipeline each merge one result bit of a north slice and of the south slice below it, whose pins share one x. Placed in the strip under the south slice's pin (trial s), the north slice's bit comes straight down on M7 and each bit runs east to the packer once. That, the wall at the row channel's west end, which keeps the write data on M7 too, and a 45 um strip for the whole result bus took the detailed route from thousands of violations to about 200. In trial s, 173 shorts on M6 were left at the west wall: 86 of slice 0's outputs crossed it to their merge gates, which the placer had put in the west column beside the bits whose pins lie near it, and 55 write-data wires came in from the west column. Moving the two merge gates of each pair register with it (trial x) took the violations to 137.

Changes committed
-----------------

- The route stage reads ``ROUTE_REPAIR_HOLD``, and ``ROUTE_REPAIR_SETUP`` leaves setup repair on global routes out at the top. The top's clock on global routes reads 130 to 400 ps later than the tree does (register clock mean 662 ps at the tree, 870 ps on global routes), and repair on that added 19,283 buffers and 6,629 hold buffers.
- Partition input register chains are followed through clock-class inverters and up to 16 repeaters.
- The packer takes its whole result bus at its foot, with its configuration pins on the foot's east part (the packer still routes clean, setup +11.7 ps at SS, loop bound met by 261.7 ps).
- Select pair registers under the south slices' pins, fixed while the logic between them is placed again; a wall on M2, M4 and M6 at the row channel's west end; a 45 um strip.

The die is now 392.256 x 261.360 um, 102,520 um2, against the goal of at most 92,000 um2. With the 30 um strip (trial t) global routing left 7,712 gcells over, most of them where the strip meets the packer's foot, so the goal stays in the pending list with this figure.

Timing of trial x
-----------------

Trial x, the committed arrangement, is 392.256 x 261.360 um with the partitions at (63.504, 47.424) for slice 2, (181.440, 47.424) for slice 3, the north row 111.744 um higher and the packer at (308.880, 47.424). It places 29,509 cells (11,531 logic, 5,299 scan flops, 1,494 spares, 11,185 placement buffers; 4,409 um2), and 31,941 on global routes with 381 clock and 5,067 hold buffers. As placed, the unit then has 4 x 11,359 + 41,438 + 29,509 = 116,383 cells against about 105,000 planned.

Trial x's routed database was extracted with the flow's rules (faults allowed, since 20 of the 137 violations are shorts) and timed at the slow and fast corners together. Lines from the report::

    worst slack max -252.8
    worst slack min -93.2
    SETUP  401 worst  -252.8 u_ingress.u_write_queue.stored[]$_DFF_P_/QN -> g_slice_port[].u_port.wr_data[]$_DFFE_PP_/D
    SETUP    1 worst  -231.9 u_ingress.u_write_queue.stored[]$_DFF_P_/QN -> clockgate$_28/ENA
    SETUP    2 worst  -191.0 u_ingress.u_descriptor_queue.stored[]$_DFF_P_/QN -> g_slice_port[].u_port.go$_DFFE_PP_/D
    SETUP    4 worst  -151.5 scan_in[] -> u_slice0/scan_in[]
    HOLD    37 worst   -93.2 g_slice_port[].u_port.wr_data[]$_DFFE_PP_/QN -> g_slice_port[].u_port.wr_data[]$_DFFE_PP_/SI
    HOLD   101 worst   -51.0 sw_data[] -> u_ingress.u_write_queue.arrival_data[]$_DFF_P_/D
    HOLD   424 worst   -40.1 u_slice3/res_data[] -> u_select.pair_data[]$_DFFE_PP_/D

The worst paths are the write data from the ingress queue in the west column to the slices' port registers. Two causes add up on the worst one (to slice 1's ``wr_data[119]``): the queue register's clock arrives at 986 ps and the port register's at 790 ps, 196 ps apart, where the tree, built on M5 estimates, aimed at 30 ps; and the data take 926 ps through twelve small buffers, because the west wall sends the north slices' write data down the west column, east along the strip and up on M7 (about 440 um from a queue that stands near the row channel's west end). The routed repair found the wires too crowded to mend (round 1 kept, rounds 2 to 6 undone). Hold is left to the routed repair at the top, which mended most of it; what remains is at scan links between port registers, at the west input ports and at the slices' result pins.

What follows
------------

- Balance the top's clock on routed wires: the tree's estimate and the routed tree differ by up to 200 ps between the west column and the row channel.
- Put the ingress queue where the wall leaves the shortest way to all four slices (the strip's west end rather than beside the row channel), or feed the north slices' write data through a register stage of their own in the strip, which would be an RTL change and needs its reason.
- Then the ECO stage, final stage, the top's whole sign-off, flat timing and skew, idle power and the B0 top ECO.

Not done in this run: the top's ECO stage, final stage and sign-off.
