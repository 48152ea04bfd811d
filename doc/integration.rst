Integration notes
=================

These notes are for the chip team that places the capture unit. The ports and registers are specified in the Interface document, and the structure and floorplan in the Specification and Floor plan documents.

Clocks and resets
-----------------

- ``clk`` is the fabric clock, timed at 888 ps. ``pclk`` is the APB clock, timed at 10 ns and asynchronous to ``clk``. In scan shift both run at 10 ns from their own ports.
- ``rst_n`` and ``presetn`` may be asserted asynchronously. Both must be held for their minimum length (Interface, Resets) with both clocks running. ``rst_n`` is also the reset of the AXI interface, so the L2 port must be reset with it.
- The unit gates its partitions' clocks at their roots. The top's clock tree is balanced to the partitions' clock-pin latencies, so the chip's tree sees one ``clk`` pin with the latency given in the unit's timing view.

Port timing
-----------

Every input is registered at the port and every output leaves a register, with buffers only in between. The exceptions are the APB response registers, which are loaded at the end of the setup phase, and ``axi_awready`` and ``axi_wready``, which drive the AW and W output registers' load enables directly. The budgets the unit meets are listed in its limits and constraints: 400 ps on the west shader-write ports, 360 ps on the descriptor ports, 445 ps on the AXI ports and 4 ns on the APB ports, each counted from the mean clock arrival at the unit's registers, with ``BUFx4_ASAP7_75t_R`` drivers and 4 fF loads.

Placement
---------

- The outline is 3:2, wider than tall. Shader writes, descriptors, ``clk`` and ``rst_n`` enter on the west edge, the AXI channels leave on the east edge and APB, scan, ``pclk`` and ``presetn`` are on the south edge.
- The unit routes signals on M2 to M7. M8 and M9 carry its power grid, which is fed from the chip's bumps at a regular pitch. The unit's IR-drop share is 1.5% at the top level and 1.0% inside each partition.

Test
----

There are 25 scan chains, each with its own ``scan_in`` and ``scan_out`` port: 24 on ``clk`` and one on ``pclk``. Scan flops have only an inverted output, so each chain inverts at every stage. ``scan_en`` and ``test_mode`` are 1 in shift and 0 in functional mode.

Hand-off views
--------------

A0 and B0 are each delivered as GDS, LEF, Liberty for the slow and fast corners, netlist, SPEF and SDC. These views are not built yet.
