Timing constraints
==================

The unit has two clocks, the fabric clock ``clk`` (888 ps) and the APB clock ``pclk`` (10 ns), which are asynchronous. Each level has one constraint file in ``constraints/`` that serves both modes. The mode is read from the variable ``SIGNOFF_MODE`` (a Tcl or environment variable), and a file read without it gives the functional mode. Times are in ps and loads in fF, as the kit's Liberty has them.

Every port budget counts from the mean clock arrival at the level's registers, as the sign-off timing asks. Before clock tree synthesis this is the ideal clock edge. The layout flow reads the files again after the tree is built, with ``clock_tree_built`` set to 1, and the port delays then take a reference pin near the mean arrival.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``pclk``
     - ``scan_en``, ``test_mode``
     - Uncertainty, setup and hold
   * - ``func``
     - 888 ps
     - 10 ns
     - 0, held by case analysis
     - ``clk`` 27 and 8 ps, ``pclk`` 300 and 8 ps
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1, held by case analysis
     - as in ``func``

Both clocks keep their own ports in shift, so they stay asynchronous there too. The partitions have ``clk`` and ``scan_en`` only. Cells and nets are derated by 5% early and late at every level. The slice's SRAM macros have a typical view only and are derated by 10% on their cell delays. Every input is driven by ``BUFx4_ASAP7_75t_R``, clocks included, and every output carries 4 fF.

Top ports
---------

The top's budgets are the specification's, and are written in the file as they stand.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``, in and out
     - ``shift``, in and out
   * - ``sw_*``
     - ``clk``
     - 400 ps
     - 4 ns
   * - ``wgd_*``
     - ``clk``
     - 360 ps
     - 4 ns
   * - ``axi_*``
     - ``clk``
     - 445 ps
     - 4 ns
   * - ``apb_*``
     - ``pclk``
     - 4 ns
     - 4 ns
   * - ``scan_en``, ``scan_in[23:0]``, ``scan_out[23:0]``
     - ``clk``
     - 40% of the period (355.2 ps)
     - 4 ns
   * - ``scan_in[24]``, ``scan_out[24]``
     - ``pclk``
     - 40% of the period (4 ns)
     - 4 ns
   * - ``rst_n``, ``test_mode``
     - ``clk``
     - reset bound, case analysis
     - 4 ns
   * - ``presetn``
     - ``pclk``
     - reset bound
     - 4 ns

Every minimum delay is 0. In shift the reset synchronizers are bypassed, so ``rst_n`` and ``presetn`` are timed like data against their clocks.

Every AXI write is one aligned 64-byte INCR beat with ID 0, so the packer ties ``axi_awaddr[5:0]``, ``axi_awid``, ``axi_awlen``, ``axi_awsize``, ``axi_awburst``, ``axi_awlock``, ``axi_awcache``, ``axi_awprot``, ``axi_awqos`` and ``axi_wlast``, and its timing view has no arc to them. The top file gives the packer's output pins the same constants by case analysis, so that these ports are constants and not unconstrained endpoints.

Partition budgets
-----------------

A partition is closed on its own, so its ports get the share of the cycle that the top uses outside it. We derive that share from the top's structure. Every partition input comes from a top register placed beside the partition, and every output leaves a register inside it and goes to a top register beside it. There are two exceptions. The slices' ``res_*`` outputs cross the die to the select pipeline in the south strip, and the north slices' buses run about 250 um over the south slices on M7. The packer's AXI ports are the top's AXI ports, with only the top's port buffers between them.

The delays below were measured in OpenSTA on the kit's slow-corner RVT Liberty with the 5% late derate. The wire is 250 um of M7 at the platform's 12.5 ohm/um and 0.147 fF/um, in two segments of 125 um, each driven by a ``BUFx4_ASAP7_75t_R``.

.. list-table::
   :header-rows: 1

   * - Element
     - Delay
   * - Clock to output of ``DFFHQNx1_ASAP7_75t_R``
     - 68 ps
   * - Setup of ``DFFHQNx1_ASAP7_75t_R`` (sharp input, slow input)
     - 28 ps, 38 ps
   * - ``BUFx4_ASAP7_75t_R`` on a short net (rise, fall)
     - 38 ps, 52 ps
   * - 250 um of M7 with two buffers, pin to register input
     - 188 ps
   * - Skew allowance between a top register and the partition's registers
     - 100 ps

The skew allowance is the limit on skew across the hierarchy. A top register and the partition's mean arrival can lie that far apart in flat timing, and the partition's budget must absorb it.

.. list-table::
   :header-rows: 1
   :widths: 30 30 12 28

   * - Ports
     - Outside the partition
     - Budget
     - Left inside (861 ps less the budget)
   * - Inputs from a top register beside it (slice ``rst_n``, ``clk_en``, ``wr_*``, ``comp_sel``, ``arm``, ``arm_count``, ``go`` and ``hold``, packer ``rst_n``, ``clk_en``, ``cfg_*``, ``cmd_*`` and ``res_*``)
     - 68 + 50 + 100 = 218 ps
     - 250 ps
     - 611 ps
   * - Outputs to a top register beside it (packer ``hold``, ``capturing``, ``drained``, ``busy``, ``axi_error``, ``stopped``, ``ovf_pulse`` and ``tri_*``)
     - 50 + 28 + 100 = 178 ps
     - 200 ps
     - 661 ps
   * - Slice results ``res_*`` across the die
     - 188 + 38 + 100 = 326 ps
     - 350 ps
     - 511 ps
   * - Packer ``axi_*``, in and out
     - 445 ps at the top port and 50 ps of port buffer
     - 495 ps
     - 366 ps
   * - ``scan_*`` in ``func``
     - unobserved
     - 355.2 ps
     -
   * - Every port in ``shift``
     - the top's 4 ns and up to 1 ns of its routing
     - 5 ns
     -

The 861 ps is the period less the setup uncertainty. The minimum delays are derived from the routed top below, and every minimum output delay is 0, so hold at the top's side of the boundary is left to the flat timing of the whole unit. The AXI budget counts from the packer's own mean arrival and takes no skew allowance, because the top's reference for its AXI ports is its own mean arrival and the top balances its tree to the packer's clock pin.

Three budgets are tight. The raw ``axi_awready`` and ``axi_wready`` drive the load enables of the AW and W output registers, and these have 366 ps inside the packer for their fan-out and the gate or register setup. The root clock gate sits at the partition's clock pin, ahead of the tree, so ``clk_en`` has its 611 ps less the tree's latency. Inferred clock gates sit part way down the tree and lose part of that latency in the same way, which matters where ``hold`` reaches their enables in the slice.

Minimum input delays
--------------------

A partition's hold repair pads every input path until the data arrives after its capturing registers' clock by the hold time, the uncertainty and the flow's margin. With a minimum input delay of 0 the data is taken to leave the pin at the partition's mean clock arrival. The top's launch registers are clocked close to that mean, though, and their clock-to-output delay and the wire to the pin come on top. In r12, hold buffers were 2,672 of the slice's 14,707 cells and 6,488 of the packer's 50,244. Of those, 1,281 in the slice and 3,128 in the packer lie between an input port and the first register behind it, and 950 and 3,228 pad scan links (counted on the routed netlists).

We measured the real arrivals on the routed unit of run r12 in OpenSTA, as the flat timing check reads it: every level's netlist and SPEF, the top's constraints, propagated clocks and 5% derates, at FF and SS in functional mode and at FF in shift mode. For every partition input, the arrival is the earliest at any cell pin on its net inside the partition, and the partition's clock arrival is the mean over its rising-edge registers, midway between early and late, without the SRAMs. The difference is what the top delivers after the partition's own mean, which is the reference of the partition's port budgets. The worst pin of each group over the four slices sets the slice's figure.

The budget is the lowest difference over the corners and modes, less 10 ps, rounded down to 5 ps. The 10 ps covers the typical corner, which we did not time flat, and small changes of the top's clock tree in a rebuild. A second margin lies in the timer. With the budget counted from a reference pin, the partition's own run launches the data from that pin's early arrival, 13 to 17 ps ahead of the mean at FF and 26 to 33 ps at SS. As a cross-check we timed each r12 partition on its own in functional mode, with its SDC and a minimum of 0, and compared every input's hold slack there with its slack in the flat timing. In every group the flat slack was larger than the partition's own by at least 16 ps more than the new budget, so the partition's own run stays the more pessimistic.

.. list-table::
   :header-rows: 1
   :widths: 22 18 22 10 10 18

   * - Ports
     - Partition clock, FF / SS
     - Earliest arrival after it, FF / SS
     - Budget
     - Margin
     - Earliest pin (FF)
   * - Packer control (``rst_n``, ``clk_en``, ``cmd_*``)
     - 381.1 / 672.0 ps
     - 36.8 / 56.8 ps
     - 25 ps
     - 11.8 ps
     - ``rst_n``
   * - Packer configuration (``cfg_*``)
     - 381.1 / 672.0 ps
     - 19.2 / 44.7 ps
     - 5 ps
     - 14.2 ps
     - ``cfg_base[115]``
   * - Packer results (``res_*``)
     - 381.1 / 672.0 ps
     - 35.6 / 60.0 ps
     - 25 ps
     - 10.6 ps
     - ``res_data[558]``
   * - Packer ``axi_*`` inputs
     - 381.1 / 672.0 ps
     - -18.1 / -32.4 ps
     - -45 ps
     - 12.6 ps
     - ``axi_bvalid``
   * - Packer ``scan_in``
     - 381.1 / 672.0 ps
     - -6.4 / -9.6 ps
     - -20 ps
     - 10.4 ps
     - ``scan_in[0]``
   * - Packer ``scan_en``
     - 381.1 ps at FF
     - 253.2 ps at FF, shift
     - 0
     - 253.2 ps
     - ``scan_en``
   * - Slice control (``rst_n``, ``clk_en``, ``arm``, ``arm_count``, ``go``, ``hold``)
     - 392.8 / 664.6 ps
     - 29.1 / 53.3 ps
     - 15 ps
     - 14.1 ps
     - slice 3 ``arm_count[0]``
   * - Slice writes (``wr_*``, ``comp_sel``)
     - 370.0 / 664.6 ps
     - 10.1 / 26.2 ps
     - 0
     - 10.1 ps
     - slice 0 ``wr_data[247]``
   * - Slice ``scan_in``
     - 392.8 / 679.0 ps
     - -15.2 / -11.2 ps
     - -30 ps
     - 14.8 ps
     - slice 3 ``scan_in[1]``
   * - Slice ``scan_en``
     - 392.8 ps at FF
     - 244.9 ps at FF, shift
     - 0
     - 244.9 ps
     - slice 3 ``scan_en``

All figures are from run r12. The clock column gives the mean of the partition that holds the earliest pin (the slices lie between 362.5 and 395.2 ps at FF). At FF the arrivals in shift mode equal those in functional mode for every group but the AXI and scan data ports. The top times these from its own ports, with another reference pin in each mode, and in shift they arrive 4.5 ps later (packer ``scan_in`` -1.9 ps, slice ``scan_in`` -10.7 ps), so functional mode binds. The layout flow times the scan ports in functional mode with ``scan_en`` free, and the scan enable is constant there, so its figure is from shift mode. Shift mode at SS was not timed for this derivation. The flat timing check below covers it.

The paths behind the earliest pins at FF are short. The launch register of ``cfg_base[115]`` switches at 390.9 ps and the packer's first cell sees the edge at 400.3 ps, after one top buffer. For slice 0's ``wr_data[247]`` the figures are 373.5 and 380.3 ps, for the packer's ``rst_n`` 409.7 and 417.9 ps, and for ``res_data[558]`` 409.1 and 416.7 ps. The wire and buffer between the top's register and the partition are 7 to 10 ps of each arrival, and the rest is the launch register's clock arrival and clock-to-output delay against the partition's mean.

Two groups arrive ahead of the partition's mean and so get negative budgets, the packer's AXI inputs and the scan data of both partitions. These come straight from the top's ports through the port buffers, and a top port's own minimum of 0 counts from the top's reference pin (352.5 ps at FF, 29 ps ahead of the packer's mean). The minimum of 0 that these ports had before was not safe. Flat hold passed only because the partitions' hold margins covered it. For ``axi_wready`` the partition's own run read a hold slack 19.3 ps larger at SS than the flat timing, so the new budget leaves 26 ps.

``scan_en`` keeps 0, although the top's enable tree delivers it about 250 ps after the partitions' mean. Its path is the longest that the top has, and it will shrink most with a smaller floor plan. Only 3 hold buffers in the packer and 1 in the slice stand behind it.

We laid out the packer with the old and the new minimum delays (``make final-xfb_packer`` at 2 threads, from the same synthesized netlist). The old run gave the r12 netlist byte for byte. The slice is being given a new floor plan, so it was run only to its clock tree stage (``make cts-xfb_slice`` at 1 thread), with both files.

.. list-table::
   :header-rows: 1

   * - Result
     - Minimum 0
     - New budgets
   * - Packer hold buffers after routing
     - 6,488
     - 5,333
   * - of which behind input ports, on scan links
     - 3,128, 3,228
     - 2,035, 3,197
   * - Packer hold buffers after the clock tree stage
     - 5,137
     - 3,981
   * - Packer cells after routing
     - 50,244
     - 48,969
   * - Packer setup at SS, hold at FF, after routing
     - +14.6 ps, +11.2 ps
     - +4.4 ps, +12.5 ps
   * - Slice hold buffers after the clock tree stage
     - 1,727
     - 1,724

The packer loses 1,155 hold buffers (18%), most of them behind ``res_data`` (2,117 to 1,138). Behind the AXI inputs they rise from 12 to 58, because these now start 45 ps ahead of the mean. The clock tree stage's hold repair then stopped short of its 10 ps margin (RSZ-0064, +3.7 ps at FF), and the repair on routed wires made it up. Setup after routing came out 10 ps lower but met. The slice gains nothing. Its write bus, which holds most of its port hold buffers, keeps a budget of 0 because the earliest bits (slice 0's ``wr_data[247]`` and ``wr_data[241]``) arrive only 10 to 11 ps after the mean at FF, while half the bus arrives after 34.6 ps. Padding those few bits at the top, or placing their launch registers on a later clock branch, would let the bus's budget rise.

The budgets hold only for a top that delivers its inputs as r12 does. When the top is rebuilt on a smaller floor plan, the wire and buffer part of each arrival (7 to 10 ps at FF) can shrink, and the clock tree that balances the top's launch registers against the partitions is built anew. The flat timing check (``make check-flat-timing``) therefore judges an item ``input budgets`` in each of its sessions. It reads the minimum input delays from both partition files and fails when any partition input arrives at its first cells earlier after the partition's mean clock arrival than its budget. On the r12 unit it passed at FF in functional mode (2,217 inputs, ``cfg_base[115]`` the tightest with 14.2 ps), and with the packer's configuration budget raised to 40 ps it failed on 345 inputs, as it should. The other three sessions were not run with it. It must pass at FF and SS in both modes after the rebuild. Where a few inputs fail, the top's ECO stage puts delay cells ahead of their pins, as long as their setup slack allows. Where a whole group fails, the group's budget must come down to the new arrival less the margin, and the partition must be laid out again. The flat hold item stays the final word on the boundary. On r24's top (the 45 um strip) it failed on up to 1,265 inputs, because the ECO stage delayed slice 0's clock by two cells; on r26's top, where no clock delay cell stands ahead of a partition, it passes in all four sessions. On r27's top ``cmd_restart``, ``cmd_stop`` and ``res_valid`` reached the packer 10.8 to 12.1 ps before their 25 ps at FF. The ECO stage now puts two BUFx2 ahead of each of these pins, which had 206 to 265 ps of setup slack at SS, and on r28's top they arrive at 43.1 to 50.6 ps and the check passes in all four sessions.

Crossings and resets
--------------------

Every path between ``clk`` and ``pclk`` ends at a synchronizer or at a register qualified by one (see the Specification, section Resets and crossings). Each is bounded by one period of the receiving clock, counted without clock latency, and has no hold check. The resets are asynchronous inputs in the functional mode. They reach only the first stages of their synchronizers, and get the same kind of bound.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Bound (``func``, ``shift``)
     - Hold
   * - ``clk`` registers and ports
     - ``pclk`` registers
     - 10 ns, 10 ns
     - false path
   * - ``pclk`` registers and ports
     - ``clk`` registers
     - 888 ps, 10 ns
     - false path
   * - ``rst_n``
     - ``clk`` registers (``u_reset_fabric``)
     - 888 ps, timed as data
     - false path in ``func``
   * - ``rst_n``
     - ``pclk`` registers (``u_reset_fabric_apb``)
     - 10 ns, timed as data
     - false path in ``func``
   * - ``presetn``
     - ``pclk`` registers (``u_reset_apb``)
     - 10 ns, timed as data
     - false path in ``func``

The reset ports carry an input delay of 0 without a reference pin, so that the timer does not report them as unconstrained, and the bound counts from the port itself. The crossing bounds are set ahead of the port budgets, because measuring the mean arrival times the whole design, and the timer warns that an 888 ps and a 10 ns clock have no common period if their crossings are not yet bounded.

The packer's append loop carries a maximum delay of 638 ps in ``func``. Change 1 of stepping B0 adds about 150 to 200 ps of spare gates to the loop's fit decision, and the Specification, section Stepping B0, asks the A0 loop for at least 250 ps of setup slack at the slow corner after routing. The timer takes the setup uncertainty and the setup time off a maximum delay as it does off the period, and the clock latency counts as on every other path, so the bound is the period less the reserve (888 - 250 = 638 ps). A bound of 611 ps, with the 27 ps uncertainty taken off as well, would count the uncertainty twice. Both bounds only tighten the clock's own check.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Why
   * - Loop registers in ``u_append`` (``beat``, ``low``, ``room``, ``fits``, ``stopped_q``, ``may_issue``, ``may_place``) and the configuration that feeds them in the same cycle (``u_config`` ``receive`` and ``record_length``)
     - the loop registers
     - the loop itself
   * - Fit decision (``fits``, ``stopped_q``, ``may_place``, ``receive``)
     - every register
     - the decision also reaches the pass register (``pass_q``, ``slot_q``, ``hit_q``), ``seq_busy`` and the input queue (``hold``, ``used``) in the same cycle, and the B0 change lengthens those paths too

Paths that enter the loop registers from outside the loop are not bounded, and none of them has the 250 ps reserve after routing. Change 1 puts no gate on them, because its gates sit between the fit decision and the loop registers (the place enable, the test of every buffer and the stop register), and the reset multiplexer stays the last gate in front of each register. It does load one of their nets: the next state of the new placing register reads the term of ``rst_n`` and no reposition that also holds the stopped bits. We timed the worst of these paths at the slow corner on each A0 packer and on its B0 ECO, each with its own extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Path
     - A0
     - B0
     - Runs
   * - ``u_egress.aw_loaded`` to ``may_issue``
     - 101.9 ps
     - 101.9 ps
     - r08, r14
   * - ``rst_n`` to ``room[30]``
     - 23.0 ps
     - 18.2 ps
     - r08, r14
   * - ``seq_data_mask[0]`` to ``may_place``
     - 105.8 ps
     - 106.1 ps
     - r18
   * - ``rst_n`` to ``room[91]``
     - 46.7 ps
     - 39.8 ps
     - r18
   * - ``seq_data_mask[0]`` to ``may_place``
     - 104.0 ps
     - 103.4 ps
     - r19
   * - ``rst_n`` to ``room[103]``
     - 92.7 ps
     - 79.1 ps
     - r19
   * - ``rst_n`` to ``beat[9]``, the worst path from ``rst_n`` into the loop
     - 73.4 ps
     - 65.9 ps
     - r19
   * - ``u_egress.aw_loaded`` to ``may_issue``, the worst path from other registers
     - 91.9 ps
     - 92.9 ps
     - r27
   * - ``rst_n`` to ``beat[23]``, the worst path from inputs
     - 79.1 ps
     - 72.6 ps
     - r27

The path from ``seq_data_mask`` keeps its slack within 0.6 ps, since change 1 neither gates nor loads it. Every ``rst_n`` path loses slack in B0, by load and not by logic: 4.8 ps in r14, 6.9 ps in r18 and 13.6 ps to ``room[103]`` in r19. In r19 the AND gate of ``rst_n`` and no reposition drives one more input (19.5 to 23.5 fF), its output slew rises from 83 to 100 ps, and that gate and the AND2x6 behind it take 13.4 ps more. The worst ``rst_n`` path into the loop loses 7.5 ps. On the r19 packer the worst entering paths are now ``u_egress.w_loaded`` to ``may_issue`` (87.7 ps in A0, 87.9 ps in B0) and the input ``res_valid`` to ``may_place`` (68.4 and 68.6 ps). Every entering path keeps positive slack in B0, the least being 65.9 ps in r19 and 72.6 ps in r27, but giving them the reserve needs a bound on them and a new layout, which is still open.

On the r27 packer the loop keeps 271.4 ps in A0. Change 1, whose terms synthesis now builds differently, leaves it 4.3 ps in the ECO's own timing, so it took about 265 ps of the reserve; at sign-off the B0 packer's worst setup path, from the placing decision to the input queue's hold register, keeps 14.4 ps, more than the 150 to 200 ps foreseen above.

We measured both groups against the clock alone after placement, with ideal clocks and placement parasitics, once before the bounds (the placement of this file without them) and once with them (``make place-xfb_packer``, 42,651 cells, 50.1% of the core).

.. list-table::
   :header-rows: 1

   * - Paths
     - Slack without the bounds
     - Slack with the bounds
   * - Into the loop registers
     - 33.4 ps (``record_length`` to ``beat``)
     - 273.8 ps
   * - From the fit decision to any register
     - 111.9 ps (to ``slot_q``)
     - 285.0 ps

The loop met the bound without a change to the RTL. The cost is 626 cells (42,025 before) and the clock gates of 574 register bits, mostly in the loop and the pass sequence, which synthesis now holds by a multiplexer (10,373 of 11,012 bits are gated, against 10,935). After routing the A0 loop keeps 261.7 ps in r18 and r19. Change 1 takes 272.9 ps of it in r18, where the nearest spares could not be used, and 210.2 ps in r19, where its spares stand 1.1 to 6.5 um from the points where they were sought, so B0 keeps 51.5 ps.

Besides these, the only exceptions are the case analysis on ``scan_en`` and ``test_mode``. No path inside one clock has a multicycle or false path.

Use in the layout flow
----------------------

The layout flow reads the same files. With ``clock_tree_built`` set to 1 the files also set every clock propagated. From the clock tree on, the flow frees ``scan_en`` so that the scan links get hold repair. At the top, the enable's buffer tree across the die is longer than the functional budget of a port that functional mode holds constant, so the flow times ``scan_en`` there for hold only and leaves its setup to the sign-off's shift mode, where it has 4 ns of a 10 ns period. The own flat timing check leaves ``scan_en`` free in shift mode for the same clock gate reason as below, which times the functional paths at the shift period too. Timing views must be written without the input drivers, whose delay would be counted into every arc of the view, so every level's file leaves ``set_driving_cell`` out when ``timing_view`` is set to 1. This holds for the top too, whose views go to chip integration.

Checks and open points
----------------------

The files were read in OpenSTA on the synthesized netlists of all three levels, in both modes, with and without ``clock_tree_built``. Every name matched a port or a library cell, and each bound and false path was seen to cover paths in ``report_checks``. ``check_setup -verbose`` is clean for the slice and the packer in ``func``. At the top, with the partitions' timing views read, only the unread inputs that the sign-off configuration lists (``apb_paddr[1:0]`` and the ignored descriptor bits) are unconstrained.

- In ``shift``, OpenSTA passes no clock through a clock gate whose test enable is held at 1, so the partitions' registers behind the root gate are reported unconstrained there (3,102 endpoints in the slice). The sign-off timing times them, but our own OpenSTA check of the partitions' shift mode is incomplete.
- Synthesis ties the test enable of the clock gates that it infers to 0, and scan stitching connects every one to ``scan_en`` (the scan flush check counts them).
- The budgets rest on the skew limit across the hierarchy and on the top placing its boundary registers beside the partitions. Flat timing of the routed unit (r11) misses both at the top's port registers beside slice 1: skew 231 ps at SS, setup -106.6 ps.
