Integration notes
=================

The capture unit reaches the chip as one hardened block, ``xfb_top``, with four slices and the packer inside it. Its ports and registers are specified in the Interface document. It is built with ``CAPTURE_DWORDS`` = 6, which software reads from ``PARAMS``. Stepping B0 changes the packer and the top in metal only, so both steppings share one outline, one pin placement and one set of base layers.

Figures from the built views come from run r28's hand-off build, on the 31 um strip's top. That top is routed clean but not signed off (see Known limits), so these figures are those of the current floor plan and not of a signed-off top.

Outline and pins
----------------

The outline is 371.088 x 247.320 um (91,777 um2) from r26 on. The abstract blocks M1 to M9 over the whole outline, so the chip routes nothing across the unit. The unit routes its own signals on M2 to M7, and its supply grid takes M8 and M9.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
   * - West, beside the south slice row (y from 33 to 134 um)
     - ``sw_*``, ``wgd_*``, ``clk``, ``rst_n``
     - M4, M6
   * - East
     - ``axi_*``, each facing the packer pin that it connects to
     - M4, M6
   * - South
     - ``apb_*``, ``pclk``, ``presetn``, ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
     - M3, M5
   * - North
     - none
     -

These ports are constant, because every AXI write is one aligned 64-byte INCR beat with ID 0: ``axi_awaddr[5:0]``, ``axi_awid``, ``axi_awlen``, ``axi_awsize``, ``axi_awburst``, ``axi_awlock``, ``axi_awcache``, ``axi_awprot``, ``axi_awqos`` and ``axi_wlast``. The unit does not read ``apb_paddr[1:0]``, ``axi_bid`` or the descriptor bits outside ``wgd_data[2:0]`` and ``wgd_data[16:8]``. At most 1,023 writes await their responses, and the unit holds AW back while that many do, so the L2 port needs no limit of its own on outstanding writes.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Scan shift
     - Uncertainty, setup and hold
   * - ``clk``
     - 888 ps
     - 10 ns
     - 27 ps, 8 ps
   * - ``pclk``
     - 10 ns
     - 10 ns
     - 300 ps, 8 ps

The two clocks are asynchronous in both modes, and each comes from its own port in shift too. Every path between them ends at a synchronizer or at a register qualified by one, and is bounded by one period of the receiving clock without clock latency. Cells and nets are derated by 5% early and late.

The unit's clock tree is balanced to the partitions' clock pins, so the chip sees one ``clk`` pin and one ``pclk`` pin. The timing views give the insertion delay of each as ``min_clock_tree_path`` and ``max_clock_tree_path``, and every port arc counts from the clock pin with that delay included.

Resets
------

Both resets are active low and may be asserted asynchronously. Each is released synchronously inside the unit, by a two-flop synchronizer in every domain that it resets or informs.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Resets
   * - ``rst_n``
     - 32 ``clk`` cycles and 3 ``pclk`` cycles, whichever is longer, with both clocks running
     - the fabric and the AXI interface
   * - ``presetn``
     - 3 ``pclk`` cycles and 4 ``clk`` cycles, whichever is longer
     - the APB registers

``rst_n`` is the reset of the AXI interface at both ends, so the L2 port must be reset with it. In functional mode each reset is timed from its port to the first stage of its synchronizers, bounded by one period of the receiving clock, with no hold check. While ``test_mode`` is 1 the synchronizers are bypassed, and both resets are timed like data in the shift budgets below.

Port budgets
------------

Each budget is the delay outside the unit, as ``set_input_delay`` and ``set_output_delay`` give it. An input may arrive up to that long after the clock edge, and an output must reach its port that long before the next edge. Every budget counts from the mean clock arrival at the unit's registers, which the SDC names as the ``-reference_pin`` of each port delay, so the chip times its side of each port path against that arrival. Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional mode, in and out
     - Scan shift, in and out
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
     - 355.2 ps (40% of the period)
     - 4 ns
   * - ``scan_in[24]``, ``scan_out[24]``
     - ``pclk``
     - 4 ns (40% of the period)
     - 4 ns
   * - ``rst_n``, ``test_mode``
     - ``clk``
     - reset bound, case analysis
     - 4 ns
   * - ``presetn``
     - ``pclk``
     - reset bound
     - 4 ns

The budgets assume a ``BUFx4_ASAP7_75t_R`` driving every input, clocks included, and 4 fF on every output. The SDC carries these assumptions. The timing views are written without the input drivers, so the chip's own drivers are not counted twice.

Every input is registered at the port and every output leaves a register, with buffers only in between. The exceptions are the APB response registers, which load at the end of the setup phase from the request inputs, and ``axi_awready`` and ``axi_wready``, which drive the load enables of the AW and W output registers directly.

Scan
----

In shift, ``scan_en`` and ``test_mode`` are both 1 and both clocks run at 10 ns from their own ports. In functional mode both are held at 0. ``test_mode`` also bypasses the reset synchronizers and turns on the partitions' clock enables.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Owner
   * - 0 to 15
     - ``clk``
     - slice *s* owns chains 4\ *s* to 4\ *s* + 3
   * - 16 to 19
     - ``clk``
     - packer
   * - 20 to 23
     - ``clk``
     - top
   * - 24
     - ``pclk``
     - top

Each chain has its own ``scan_in`` and ``scan_out`` port. The scan flops have only an inverted output, so every chain inverts at each stage. No chain ends on the first stage of a synchronizer.

Supply
------

``VDD`` and ``VSS`` are pins on M9, 46 straps of VDD and 47 of VSS, 2 um wide, over the whole height of the core. The straps alternate, with each rail on an 8 um pitch and VSS 4 um from VDD (r26). The unit expects a bump on each rail every 40 um in both directions, each a 16 um pad over its M9 straps, with the VSS bumps offset from the VDD bumps by half a pitch in y. The sign-off drop analysis feeds each rail from five points along the strap under each such pad.

The static IR drop budget is 2.5% of each rail, counted from the M9 pins down. The top holds 2.0% of it and each partition 0.5%. The drop in the chip's bumps and package is outside it.

The drop analysis rests on these SRAM powers, since the kit's SRAM views carry none:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Each
     - In the unit
   * - ``fakeram7_64x256`` (vertex banks)
     - 4 mW
     - 16
   * - ``fakeram_256x64`` (primitive rows)
     - 2 mW
     - 4
   * - ``fakeram7_256x32`` (index triplets)
     - 2 mW
     - 4

That is 80 mW of SRAM power in the unit. Sign-off's power figures were 32.4 mW for a slice and 5.29 mW for the packer (r16).

Stepping B0
-----------

B0 changes the overflow rule and adds one status bit. A triangle is written only if it fits in every buffer that receives it, and after the first one that does not fit nothing more is written until capture starts or restarts (Specification, section Stepping B0).

``STATUS[12]`` (``OVERFLOW``) is a sticky bit on ``pclk``, set by each overflow event and cleared by a write to ``STATUS`` with bit 12 at 1. A pulse in the same cycle as a clearing write leaves it set. ``presetn`` clears it, while ``rst_n`` alone leaves it as it is. In A0 the bit reads 0. The rest of the register map is the same in both steppings.

B0 keeps A0's pins, outline, placement and every layer up to M1, and is rewired from spare cells on M2 and above.

Hand-off views
--------------

``make handoff`` builds both steppings, and ``make handoff-a0`` or ``make handoff-b0`` builds one, from the stage results. Each stepping gets a folder of its own, ``build/handoff/a0`` and ``build/handoff/b0``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``xfb_top.gds``
     - the top with the partitions merged in
   * - ``xfb_top.lef``
     - the abstract
   * - ``xfb_top_slow.lib``, ``xfb_top_typical.lib``, ``xfb_top_fast.lib``
     - timing views at SS, TT and FF, each written in a session that holds its corner alone
   * - ``xfb_top.v``, ``xfb_slice.v``, ``xfb_packer.v``
     - the routed netlists of the top and the partitions
   * - ``xfb_top.spef``, ``xfb_slice.spef``, ``xfb_packer.spef``
     - the parasitics of each netlist
   * - ``xfb_top_func.sdc``, ``xfb_top_shift.sdc``
     - the constraints of each mode
   * - ``MANIFEST.txt``
     - size, checksum and source of every file, and the commit

In B0 the top and the packer are the ECO results, and the slice is A0's. One set of extraction rules serves every corner, so each netlist has one SPEF, read at SS, TT and FF alike. The SRAMs are empty cells in the GDS, since the kit has no layout for them, and their timing comes from the kit's own Liberty.

Each SDC is the top's constraint file of the project, read on the routed top with its clock tree and written back by the timer, so that it stands alone: every budget is a number and every reference pin is named. Before it is delivered it must read without a warning, with the partitions as timing views and linked from their netlists, and hold the same constraints as the project's file. The target stops at the first view that cannot be made, and delivers nothing for that stepping.

Known limits
------------

- The top is routed clean on the current floor plan (r28) and meets its die-area goal. At sign-off it meets hold, the slew, capacitance and fanout limits, IR drop, DRC and LVS, but it is not signed off: setup misses by up to 20.3 ps at SS in functional mode on 22 endpoints, ``scan_in[6]`` and ``scan_in[5]`` into slice 1, the AXI inputs ``axi_wready``, ``axi_awready``, ``axi_bresp`` and ``axi_bvalid`` into the packer, and paths inside the unit. Until that is closed, those inputs need about 21 ps more than their budgets give.
- The project's own checks across the hierarchy find the fabric clock's skew at 77.8 ps at SS and 58.8 ps at FF, within 100 ps, flat hold met (+13.0 ps at FF) and every partition input within its minimum input delay. Flat setup is 6.3 ps short in functional mode on 14 ends, all between the slices and the top (r28).
- No path that enters the packer's append loop from outside it keeps the 250 ps reserve that B0 needs (Timing constraints, section Crossings and resets). B0 meets setup on them with 72.6 ps at least (r27).
- B0's top is made by its ECO on each new A0 top; on the current one (r28) it is equivalent to the patched RTL and equal to A0 through M1.
- The SRAMs have a typical timing view only, which every corner uses with a 10% derate on their cell delays.
- The SDC names one reference pin for SS, TT and FF, chosen with all three corners loaded, while sign-off chooses one for each corner. On r26's top the layout flow's choice, with SS and FF loaded, lay 8 ps before the pin nearest the SS mean, and the flow's own extraction put the SS mean another 22 ps before sign-off's; on r27's the flow and sign-off agree on the port paths to within 2 ps.
- OpenSTA passes no clock through a clock gate whose test enable is held at 1, so in shift mode it reports the partitions' registers behind their root gates as unconstrained. The sign-off timing times them.
- The scan chain lengths are not given here. They follow from the netlists.
