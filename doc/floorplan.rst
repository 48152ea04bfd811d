Floor plan
==========

The capture unit is laid out in three levels. The slice and the packer are placed and written out as abstracts, and the top places four slices and the packer from those abstracts as hardened blocks. All sizes below are derived from the synthesized netlists by the floor plan script, so they move when synthesis does. The figures in this document come from the runs named beside them, on the six-dword netlists of the project's synthesis script. Sizes and placements of the floor plan stages are those of run r10 (packer) and r11 (top) unless a section names another run. The flow itself is described in ``flow/flow.mk`` and the scripts beside it.

All levels use the slow corner (SS) for placement and its timing reports. Partitions route signals on M2 to M6 and have their supply pins on M6. The top routes signals on M2 to M7 and over a partition only on M7, which is vertical. M8 and M9 carry the top's power grid. No level routes signals on M1.

Slice
-----

The slice holds four vertex banks (``fakeram7_64x256``, 33.25 x 46.8 um), the primitive SRAM (``fakeram_256x64``, 16.72 x 42 um) and the index SRAM (``fakeram7_256x32``, 8.36 x 42 um). Every SRAM has all its pins on its left edge on M4 and blocks M1 to M4 over its whole area. The figures of this section come from run r13.

The banks stand in two columns of two, one on each side of the core, with the logic band between them. Each column turns its pin edge to the band: the west column is mirrored (MY) and the east column is as drawn (R0). Banks 0 and 1 form the west column and banks 2 and 3 the east one. In a column the upper bank stands 0.96 um above the lower one, because a wire to the upper bank's lowest pin otherwise comes too close to the lower bank on M4. The primitive and index SRAMs stand back to back at the north end of the band, each with its pins toward the column on its side, so that the band is open to the south edge. Their channels to the columns (8.98 um) are left for the north banks' read registers and the hold buffers of their inputs.

Under both columns lies a strip of rows, 5.4 um high. It holds the port buffers, registers and hold buffers of the south pins that lie under the banks, and it gives their wires M2, M4 and M6 into the band. In r13 the strip's parts under the banks hold 2,318 cells, among them 980 hold buffers, 477 port buffers and 232 of the 256 write-data registers. Without it every such wire entered the band on M6 at one of its two south corners, where detailed routing did not converge (see the run record of r13).

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Lower left (um)
     - Orientation
   * - ``g_bank[0].u_vertex.u_ram``
     - ``fakeram7_64x256``
     - 1.080, 6.480
     - MY
   * - ``g_bank[1].u_vertex.u_ram``
     - ``fakeram7_64x256``
     - 1.080, 54.240
     - MY
   * - ``g_bank[2].u_vertex.u_ram``
     - ``fakeram7_64x256``
     - 78.408, 6.480
     - R0
   * - ``g_bank[3].u_vertex.u_ram``
     - ``fakeram7_64x256``
     - 78.408, 54.240
     - R0
   * - ``u_primitive.u_ram``
     - ``fakeram_256x64``
     - 43.308, 59.520
     - R0
   * - ``u_index.u_ram``
     - ``fakeram7_256x32``
     - 61.074, 59.520
     - MY

The columns set the core's height: two banks, the gap between them, the strip and one M4 pitch for putting the banks on their tracks (100.01 um). The band's width follows from the cells. The floor plan counts the netlist's cells with their scan flops, adds 13% for the spares and the buffers of placement repair, and divides by the 52% target to get the free area. The core's width is that free area plus the macros, over the height, but never less than two banks, the two band SRAMs with 1.08 um between their backs and an 8 um channel on each side. Both sizes are rounded up to the sites and rows, and a 1.08 um margin is added on each side.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells with scan flops, at the floor plan
     - 1,731.7 um2
   * - Free area at 52%, with 13% growth
     - 3,763.1 um2
   * - Macros
     - 7,277.8 um2
   * - Core, as derived
     - 110.40 x 100.01 um (the least width is 108.66 um)
   * - Die
     - 112.752 x 102.600 um, 11,568.4 um2
   * - Core
     - 110.592 x 100.440 um
   * - Band between the columns
     - 44.078 um, with channels of 8.98 um beside the band SRAMs
   * - Standard cells after detailed placement
     - 1,938.8 um2, 50.6% of the core minus macros
   * - Standard cells after routing
     - 2,190.3 um2, 57.2%

The placement density is 0.62. Rows are cut back from each macro by the 1.08 um halo, so there are no rows between the stacked banks or between the backs of the band SRAMs.

The spare groups are laid on a square grid over the core, shrunk until it holds them all. In the slice each grid cell that is at least half free of macros takes one group, at the spot nearest its centre where the group's row clears every halo, so that the channels beside the macros get their share. The packer and the top keep the plain grid of points clear of the macros and 2 um beyond their halos, because the B0 ECOs take their spares from it. In r13 the spare check finds every judged region of its 4 x 4 grid over the slice's rows at 0.58 to 1.24 times its share.

Every signal pin is on the south edge and spread evenly over the core's whole width (x from 1.08 to 111.67 um). The pin placer sets their order, and the pins are then spread at an even pitch in that order, so that the north slices' buses come down over the south slices at an even density on M7. Under the banks (their width and halo) the pins are on M5 alone, since M3 is blocked there. Under the band they are alternately on M3 and M5. Each scan chain's two ports sit together at the middle of its quarter of the edge, where the stitcher starts and ends that chain. Of the 953 signal pins, 591 are under the banks.

Packer
------

The packer is the east column of the die and has no macros. Its height is that of the two slice rows and the channel between them (2 x 99.9 + 11.88 = 211.68 um). It is wire-bound, so its die takes the least area of its goal (16,500 to 18,300 um2), which leaves the cells at 47.5% of the core after placement and 52.0% after routing; at 50% after placement the die would be about 15,700 um2, under the goal. It is never narrower than 45 um. The placement density is 0.60. The figures are from run r19.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 78.192 x 211.680 um, 16,552 um2
   * - Core
     - 76.032 x 209.520 um
   * - Standard cells with scan flops, at the floor plan
     - 6,953.5 um2, 43.6% of the core
   * - Standard cells after detailed placement
     - 7,562.4 um2, 47.5%
   * - Standard cells after routing
     - 8,281.3 um2, 52.0%

The crossbar is bit-sliced along the height: bit *b* of every result dword, lane and partial beat belongs to slice *b*, with bit 0 at the bottom. The AXI pins follow the same order. The whole result bus enters at the foot and the column takes each bit up to its slice on its own M3 and M5. With bits 16 to 31 on the west edge, the top's packer channel carried 661 wires on 713 tracks and did not route, while the foot had about 3,800 tracks for 690 wires (run r17). The results take the west part of the foot, where they come in from the top's select pipeline, and the configuration and the other inputs take its east part, beside the top's APB logic, so that the two buses do not cross.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - East, lower part
     - ``axi_wdata`` and ``axi_wstrb``, in 32 bit slices of 5.6 um each: slice *b* holds ``axi_wdata[32l + b]`` of the 16 lanes *l*, and the strobes of byte *b* / 8 in the first slice of each byte
   * - East, top 16 um
     - The AW and B channels, ``axi_wlast``, ``axi_wvalid`` and ``axi_wready``
   * - South (foot), west part
     - ``res_data``, 640 bits
   * - South (foot), east part
     - the other result and command inputs, configuration, status, clock, reset and scan

Top
---

The top places slices 0 and 1 on the north row, slices 2 and 3 below them and the packer as the east column. Its own logic sits in a strip along the south edge and in a column along the west edge. The west column holds the ingress logic beside the west ports. The write data run east along the strip, and the north slices' bits go up from it over the south slices on M7 to their port registers in the row channel. The slices are all R0, with their pins on their south edges. A slice lies on the top's M3 and M5 tracks (x on a 0.432 um grid), and the packer also has its M4 and M6 pins on the top's tracks (y on a 0.192 um grid). The figures are from run r26, trial a5, the committed arrangement.

The strip is 31.32 um tall. The die's height is the slice rows and the strip, its width follows from the 3:2 outline, and the west column takes what is left beside the partitions and channels, 40.07 um. The strip holds the top's own cells and the select pipeline, and the result bus runs east in it to the packer's foot. r17 found a 30 um strip too crowded where it meets the packer's foot (7,712 gcells over in global routing) and used 45 um (102,520 um2). Run r26 found why: the packer's input register of each result bit stood at the foot, with its merge and hold gates between it and the pair registers, so each bit crossed the strip east of the slices twice, both pairs' bits or the merged bit and its held value (1,247 wires at slice 3's east edge). Each of those registers now stands 10 um below the east pair's register of its bit, with its gates, and only its output runs on to the packer (748 wires there).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 371.088 x 247.320 um (1.500 : 1), 91,777 um2
   * - Core
     - 366.768 x 243.000 um
   * - Strip height
     - 31.32 um
   * - West column
     - 40.07 um
   * - Gap between the slice columns
     - 2.16 um, no rows and no top wires
   * - Row channel, between the slice rows
     - 11.84 um
   * - Packer channel, west of the packer
     - 11.66 um
   * - Packer to the die's east edge
     - 3.02 um, for the AXI wires and port buffers
   * - Standard cells after detailed placement
     - 4,285.7 um2, 28,872 cells (16.3% of the core minus the partitions)
   * - Standard cells after routing
     - 4,437.3 um2, 32,447 cells

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower left (um)
     - Orientation
   * - ``u_slice0``
     - 42.336, 145.152
     - R0
   * - ``u_slice1``
     - 160.272, 145.152
     - R0
   * - ``u_slice2``
     - 42.336, 33.408
     - R0
   * - ``u_slice3``
     - 160.272, 33.408
     - R0
   * - ``u_packer``
     - 287.712, 33.408
     - R0

The placement density is 0.50.

Both channels are closed while the top's logic is placed, so that all of it goes to the strip and the west column. Each partition input's register, together with the buffers and inverters between it and the pin, is then moved just outside the pin that it drives: into the row channel for the north slices and into the strip for the south slices and the packer's foot. Each pair register of the select pipeline, which merges one result bit of a north slice and of the south slice below it, is moved with its two merge gates under the south slice's pin of that bit, so that the north slice's bit comes straight down on M7. The packer's input register of each bit, with its merge and hold gates, is moved 10 um below the east pair's register of that bit (``SELECT_RESULT_REGISTERS``, ``SELECT_RESULT_DROP``), so that each bit runs east to the packer once. The moved cells then stay fixed while the rest is placed again with the channels open.

A wall on M2, M4 and M6, 1 um wide, closes the row channel's west end while the top is placed and routed globally. The write data then reach the north slices' port registers from the strip on M7. Through the open end they came in once for each buffered branch, 611 wires on 691 tracks. Global routing still takes a few wires through the wall as overflow where the way round is crowded, so the wall is taken out before detailed routing, which then has the real tracks there for them. With the wall in place those wires were shorts against it (126 of 137 violations in r17, trial x).

The write queue's 542 registers feed the port registers of all four slices, which stand from the west column's edge to the packer channel. They are placed in an 80 x 10 um grid in the strip, 6 um under the gap between the south slices, before the second placement pass, and the logic around them follows. At the west column's east edge, where the placer had put them, their paths to slice 1's port registers ran about 330 um and missed setup by 183 ps after routing (r21). In the 31 um strip a 40 x 20 um grid took 20 of the strip's 31 um under the gap, where the west pair's 640 bits pass, and detailed routing did not converge there (r26, trial a1); the flatter grid leaves 15 um free below it.

The run record of r17 gives the trials behind this arrangement and what crossed each crowded cut, that of r21 the trials on the clock tree, the queue and the ECO stage, and that of r26 the trials at the die-area goal.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West, beside the south slice row
     - ``sw_*``, ``wgd_*``, ``clk``, ``rst_n``
   * - East
     - ``axi_*``, each on the layer and track of the packer pin that it faces
   * - South
     - ``apb_*``, ``scan_*``, ``pclk``, ``presetn``, ``test_mode``

Cuts
----

The table gives the free tracks and the wires at each cut of the top. Free tracks are the routing tracks of the layers named that cross the cut and are not taken by a supply wire. A wire is a net with pins on both sides of the cut and all its pins within the band that the cut crosses. The counts come from ``make cuts-xfb_top`` (``reports/cuts.rpt``) after detailed placement (run r26, trial a5).

.. list-table::
   :header-rows: 1

   * - Cut
     - Free tracks
     - Total
     - Wires
   * - Strip, between the slice columns
     - M2 699, M4 651, M6 416
     - 1,766
     - 1,176
   * - Strip, at its west end
     - M2 699, M4 651, M6 416
     - 1,766
     - 202
   * - West column, beside ``u_slice2``
     - M3 1,116, M5 769, M7 548
     - 2,433
     - 276
   * - Row channel, at its west mouth
     - M2 271, M4 247, M6 161
     - 679
     - 2
   * - Row channel, between the slice columns
     - M2 271, M4 247, M6 161
     - 679
     - 167
   * - Packer channel, level with the row channel
     - M3 324, M5 226, M7 163
     - 713
     - 9
   * - M7 over ``u_slice2``, at half its height
     - M7 1,589
     - 1,589
     - 903
   * - M7 over ``u_slice3``, at half its height
     - M7 1,590
     - 1,590
     - 536
   * - Strip, at ``u_slice3``'s east edge
     - M2 699, M4 651, M6 416
     - 1,766
     - 748
   * - Strip, at the packer's west edge
     - M2 699, M4 651, M6 416
     - 1,766
     - 698
   * - Packer foot
     - M3 2,172, M5 1,629
     - 3,801
     - 803

M7 over slice 2 is the fullest cut over a partition at 57% of its free tracks: slice 0's results come down over it to the pair registers and its write data go up. The strip between the slice columns holds 67% (the west pair's 640 bits and the write data for the east slices), and east of slice 3 the strip carries one wire a result bit. These counts take no account of the wires that pass through a cut with pins outside its band, nor of the clock tree or of the buffers that routing adds. Where detailed routing was tight is in the run records of r17 and r26.

Power grid
----------

Every level has rails on M1 and M2 at the row pitch, and straps on M5 (0.12 um) and M6 (0.288 um) at a pitch of 5.4 um. In a partition the M6 straps are the supply pins, and each runs across the partition's whole width. The SRAMs' M4 supply bars are joined to the M5 straps over each macro.

The top adds straps on M7, M8 and M9 and is fed from bump-like sources on its M9 straps: each rail has a 16 um pad on a 40 um grid, the VSS pads offset from the VDD pads by half a pitch in y, and the PDN step writes five feed points along the strap under each pad to ``build/xfb_top/pnr/power_sources.txt``. The static IR drop budget is 2.5% per rail, shared as 0.5% for each partition and 2.0% for the top.

The grid was designed from the drop of run r12, which was 22.3 mV (3.18%) on VDD at the middle of slice 1. We read which part limits by analysing r12's routed top again with one layer's resistance set a hundred times lower at a time (VDD, the same powers and feeds as sign-off):

.. list-table::
   :header-rows: 1

   * - Layer made nearly ideal
     - Worst drop (mV)
   * - None (r12 as routed)
     - 22.3
   * - M9
     - 20.1
   * - M8
     - 14.5
   * - M7
     - 17.8
   * - Vias V6 to V8
     - 21.3
   * - M6
     - 5.3
   * - M7, M8, M9 and V6 to V8 together
     - 9.1

The limit was M6, which at the top is the slices' own supply pins. Sign-off's drop analysis takes each partition pin's current from the middle of the pin, and the nearest M7 straps stood 3.5 and 7.3 um from the middle of every slice, so each 0.288 um pin strap carried its share of the slice's 46 mA that far. M8 and M9 came next. M7, M8 and M9 are all at their widest already (0.544 um on M7, the end of its width table, and 2 um on M8 and M9, the deck's maximum width rule), so the grid takes more straps instead:

- M7 straps come in pairs, VSS and then VDD 0.64 um apart, with the VDD strap right over the middle of each slice column. The pitch divides the distance between the two columns' middles into steps of about 10.8 um, so both columns are served with the slice gap at 2.16 um.
- M8 straps have a pitch of 6.4 um (one VDD and one VSS strap, 1.2 um apart), and M9 straps a pitch of 8 um, which divides the bump pitch.
- Vias from M6 to M7 are cut at a pitch of 0.078 um and from M8 to M9 at 0.114 um, as before.

Each candidate was judged by the same analysis on its PDN stage before any routing:

.. list-table::
   :header-rows: 1

   * - Grid (on r12's floor plan unless noted)
     - Aligned slices VDD / VSS (mV)
     - Other slices VDD / VSS (mV)
   * - M7 pairs aligned, M8 and M9 at 20 um
     - 16.7 / 15.3
     - 22.3 / 18.2
   * - and M8 at 10 um, M9 2 um at 10 um
     - 7.6 / 9.9
     - 14.3 / 13.1
   * - and M8 and M9 at 6 um
     - 5.7 / 7.8
     - 12.8 / 12.2
   * - M8 at 6.4 um, M9 at 8 um (chosen)
     - 5.4 / 7.7
     - 12.3 / 11.0
   * - Chosen grid on the revised floor plan, every slice column aligned
     - 6.2 / 8.0
     - none

These figures are from our own runs of the solver at the partitions' r12 powers and are not sign-off results; the routed top's sign-off figure is in its run record.

Clock tree and routing
----------------------

Both partitions go from detailed placement to a routed database in three stages (``make final-LEVEL``): the clock tree with its repair, global and detailed routing with repair on each, and the final database with its GDS, LEF abstract and timing views. From the clock tree on, repair sees the slow (SS) and the fast (FF) corner together, and hold is repaired at both. Each timing view is written in a session that holds its own corner only, from the constraints with ``timing_view`` set, so that neither the slow clock-to-output nor the input driver reaches the fast view.

The tree is built below the root gate with a skew bound of 25 ps and a slew aim of 70 ps at the slow corner, and its wires are estimated as M5. The SRAM clock pins are ordinary sinks of the register tree, and their arrival lies inside the registers' range. After the tree the constraints are read again with ``clock_tree_built`` set, so that the port delays count from the tree's mean arrival.

The layout times the functional mode with ``scan_en`` free, so that the scan links get hold repair too. Only the root gate's test enable is held at 0, because its clock pin comes ahead of the tree, and a port delay counted from the mean arrival would leave its gating check no time. The buffers on ``scan_en`` are rebuilt after the tree as a tree clustered by place, with 20 pins a leaf and 12 buffers a branch, since repair had left them as chains of up to ten buffers.

Hold is repaired to a margin of 20 ps in the slice and 10 ps in the packer. Most hold buffers go to the input ports, whose minimum delay of 0 counts from the mean arrival and so meets the late derate of the capturing register, to the scan links and, in the slice, to the SRAM inputs. In the packer a 20 ps margin padded nearly every scan link (8,015 of them were under 20 ps before repair). Flat timing is expected to read 4 to 6 ps less hold than the block alone, which 10 ps still covers. After detailed routing, timing is repaired once more on extracted wires.

Signals are routed on M2 to M6 with no layer adjustment. In both partitions the global route ends without overflow, the slice after three rounds of congestion repair and the packer after one, and detailed routing ends without violations. The global router asks for more than detailed routing can fill on 12.4% of the slice, at most 120%, along the banks' pin edges and over the macros, where only M5 and M6 are free. The SRAM pins and the banks set that demand, so a layer adjustment would not move it, and detailed routing clears it. The packer's tightest place asks for 117% on 1.3% of its area.

The slice's figures come from ``make final-xfb_slice`` in run r13 and the packer's from ``make final-xfb_packer`` in run r10, both on the netlists of the project's synthesis script. Times are at the slow corner unless a corner is named, and slacks are after routing, from the flow's own extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Packer
   * - Cells without taps and fill
     - 13,571
     - 50,244
   * - Standard cells
     - 2,190.3 um2, 57.2% of the core minus macros
     - 8,383.2 um2, 55.5% of the core
   * - Clock buffers, hold buffers
     - 482, 1,891
     - 1,957, 6,488
   * - Register clock arrival, late edge
     - 343 to 372 ps, mean 360 ps
     - 414 to 449 ps, mean 433 ps
   * - Setup WNS at SS and FF
     - 39.7 ps, 290.8 ps
     - 14.6 ps, 176.4 ps
   * - Hold WNS at SS and FF
     - 54.2 ps, 20.2 ps
     - 28.3 ps, 11.2 ps
   * - Overflow, detailed route violations
     - 0, 0
     - 0, 0

The packer's append loop keeps 264.6 ps to the clock at the slow corner on the bounded paths (``record_length`` to ``room``), and the fit decision keeps 268.5 ps to every register. Two paths into the loop registers lie outside the bounds and keep less, from the egress (``aw_loaded`` to ``may_issue``) 101.9 ps and from ``rst_n`` 23.0 ps. Change 1 does not lengthen them (see the constraints document, section on the append loop).

The top's tree is built the same way, without a root gate. The partitions' clock pins are sinks whose insertion delay comes from their timing views, so the tree reaches the packer's pin first and the slices' pins later, by the difference of their insertion delays. The tree's nets are routed on M5 to M7 only, since on lower layers its long nets across the die added up to 190 ps a level. The top routes signals on M2 to M7, and up to 200 gcells over capacity may be left to the detailed router, whose first call is capped at six iterations (108 were left in r26, trial a5). No stage of the top's tree runs more than 100 um on one wire: a stage of 137 um put its registers before the ports' reference at SS and after it at FF, since wire delay falls less from SS to FF than cell delay, and hold repair then padded input paths that missed setup at SS; a bound of 60 um made the tree 200 ps longer, and its derates took the AXI paths' margin (r26).

Inferred clock gates at the top drive 32 register bits at most, so each stands beside its registers, and the select pipeline's registers have the RTL's own gates. Global routes put the top's register clock arrivals 130 to 400 ps later than the tree's estimate (r17). Neither setup nor hold is therefore repaired on the top's global routes, only behind the tree and on extracted wires. The routed tree does not match the estimate either, and it misses most on long nets: in r17 a 637 um clock net with six loads had slews of 320 ps at its far end, and the top's registers came 130 to 190 ps after the partitions' once extracted. Bounding the tree's nets (buffers at most 50 um apart, clusters of 40 um) balanced it better on the same placement, but with the write queue in the strip it gave a tree of 27 levels and 1.3 ns, and a port budget pays the 5% derate on the whole tree of the register behind it. The tree is therefore built without bounds (270 to 722 ps on its estimate in r21).

After routing, a scripted ECO stage sets each partition's clock against the top's. It adds delay cells (``BUFx4_ASAP7_75t_R``) ahead of a partition's clock pin, one at a time, while the worst setup slack through that partition's pins rises, up to twelve. It takes out the AXI outputs' hold buffers that the fast corner's hold margin can spare, repairs hold to a margin of 10 ps and setup to 0 at SS and FF, routes the changed nets again and ends with the same repair on extracted wires as the route stage. Before it routes, it sizes up a buffer that drives a net over the slew limit where its row has room, and it holds nets that take the long way round, on paths that miss setup or over the slew limit, to 1.2 times their pins' span plus 10 um, which also routes them first. Over the south slices the top has M7 alone, and where it is full the router had taken such nets round to more than twice their span (r22). After the repair on extracted wires, it extracts again and mends the net of every pin within 20 ps of the slew limit: a buffer-driven net of at least 100 um whose loads stand together and have 40 ps of setup slack is split by a ``BUFx4`` in a free gap of a strip or row-channel row near its middle, so that no cell moves, and any other such net that runs 1.5 times its pins' span is held as above and routed again. In r24 that split 38 nets and held 18, among them the clock net on the path of the spare flops at the strip's east end, and left no pin over the limit at sign-off. While it routes, M2 round the spares' output stubs is blocked as in the route stage. The margin is there because sign-off's own timing read hold up to 17 ps worse than the flow at SS and found misses at TT, which the flow does not time (r21).

The tree builder clusters sinks by place, and the spare groups are spread evenly, so it gives spare flops that stand apart from other registers leaf buffers of their own (29 of 37 spare flops in the slice in r13, 95 of 145 in the packer in r10). Those leaves are part of the A0 tree, so an ECO that uses one of these flops draws no clock wire. The spare check therefore asks that every spare flop hangs on its clock's tree and reports how many share a leaf with other registers.

In the packer the inferred gates of the AW and W output registers take ``axi_wready`` and ``axi_awready`` raw, and the tree reaches them about 190 ps ahead of the mean arrival that the AXI budgets count from, since each drives a large register bank. On the 211.68 um column these paths missed setup by 12.1 ps after routing, so the tree stage puts one BUFx2 ahead of the clock pin of each gate whose enable comes from those ports (94 gates). With two buffers (r16) setup was +15.0 ps at sign-off but the W data port registers behind the gates stood 64.5 ps from the mean arrival, against a window of 44.4 ps. With one, sign-off gives setup +12.9 ps and a port skew of 42.8 ps at SS (r17).
