Specification
=============

The transform-feedback capture unit captures mesh-shader outputs of one geometry engine and writes them to memory in API order, emulating legacy transform feedback. It is built as a top level, ``xfb_top``, with four slice partitions (``u_slice0`` to ``u_slice3``, module ``xfb_slice``) and one packer partition (``u_packer``, module ``xfb_packer``). What the ports and registers show is specified in the Interface document. This document gives the structure that produces it.

The fabric clock ``clk`` has a period of 888 ps (1.126 GHz, never slower than the 1.125 GHz target). The APB clock ``pclk`` has 10 ns and is asynchronous to it. The sizing parameter is ``CAPTURE_DWORDS`` (6 to 8), the captured dwords per vertex. A result then carries 3 x ``CAPTURE_DWORDS`` + 2 dwords (832 bits at 8).

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Limit
   * - Setup
     - Met at SS, 0.63 V, 100 C with 5% OCV, 27 ps uncertainty on ``clk`` and 300 ps on ``pclk``
   * - Hold
     - Met at SS and FF with 8 ps uncertainty
   * - Drain rate
     - At most 1,005 cycles per 1,000 triangles in the workload run
   * - End descriptor to first W beat
     - At most 16 cycles
   * - SLVT cells
     - At most 25% of the standard cells of each level
   * - Idle power
     - Standard-cell power with the fabric clock running and no workgroups at most 15% of full-load standard-cell power, each summed over all levels from runs of the same bench
   * - Fabric clock skew
     - At most 100 ps between any two fabric registers or SRAM clock pins, across the hierarchy and at every corner
   * - Utilization
     - Standard cells over the core minus macros: slices 52%, packer 50%
   * - Channels between partitions
     - At most 12 um
   * - Spares
     - 2% of each level's instances, flops included, spread evenly, on existing clock leaves and scan chains
   * - Static IR drop
     - 2.5% of each rail in all: 2.0% at the top and 0.5% inside each partition, with 4 mW for each ``fakeram7_64x256`` and 2 mW for each smaller SRAM
   * - Append-loop setup slack
     - At least 250 ps at SS after routing, kept for stepping B0
   * - Outline
     - 3:2, wider than tall
   * - Cells as placed
     - About 105,000 in all, with ``CAPTURE_DWORDS`` from 6 to 8

Data flow
---------

A workgroup arrives as a begin descriptor, its shader writes and an end descriptor. The begin makes its slice filling, the writes fill the slice's SRAMs, and the end gives the triangle count and makes the slice full. Full slices drain in API order. A draining slice reads each triangle's index triplet and primitive row, then its three vertices, and sends one result for each triangle to the top's select pipeline. The packer places each result's dwords into the records of up to four buffers and writes 64-byte beats to the L2 over AXI.

Units
-----

Top (``xfb_top``)
  West ingress (two-entry skid buffers for writes and descriptors, processed in acceptance order), write fan-out to the slices, the sequencer (slice states free, filling, full, armed, draining), the two-level select pipeline, the hold registers, partition clock enables and resets, the query counters, the APB registers and the crossings between ``pclk`` and ``clk``.

Slice (``xfb_slice``)
  Write port, four vertex banks (``fakeram7_64x256``), primitive rows (``fakeram_256x64``), index triplets (``fakeram7_256x32``), and the expander, which issues reads, resolves bank conflicts, selects the captured dwords and drives the result bus. Each index row stores, in its spare byte, which bank reads vertices 1 and 2 first, worked out when the row is written, so that a triangle's first vertex reads can be issued straight from the index macro's output.

Packer (``xfb_packer``)
  Input queue, append loop, crossbar, beat assembly with one partial beat for each buffer, and AXI egress with its response counter.

Partition interfaces
--------------------

All partition signals are on ``clk``. Every partition input comes from a top register placed beside the partition, and every partition output leaves a register inside it. ``rst_n`` of a partition is the top's synchronized reset, registered again, and acts synchronously. ``clk_en`` enables the partition's root clock gate and is registered in the top one cycle ahead of use.

Slice ports
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``, ``clk_en``
     - in
     - Clock, synchronous reset (active low), root gate enable
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - Scan; outputs tied low in the RTL
   * - ``wr_valid``, ``wr_kind[1:0]``, ``wr_index[7:0]``, ``wr_data[255:0]``
     - in
     - A write to this slice, one per cycle at most
   * - ``comp_sel[3*CAPTURE_DWORDS-1:0]``
     - in
     - Captured dword selects, the top's copy for this slice, which follows the fabric's configuration copy while the slice is free, filling or full and is kept while it is armed or draining. Both copies reset on ``rst_n`` to the reset value of ``COMP_SEL``.
   * - ``arm``, ``arm_count[8:0]``
     - in
     - One-cycle pulse: the slice is full with ``arm_count`` triangles and may prefetch
   * - ``go``
     - in
     - One-cycle pulse, in the cycle of ``arm`` or later: the slice may present results
   * - ``hold``
     - in
     - Freeze, applied as it arrives (already registered twice in the top)
   * - ``res_valid``, ``res_last``, ``res_empty``, ``res_data[RES_BITS-1:0]``
     - out
     - Result bus; ``res_data`` is 0 when ``res_valid`` is 0
   * - ``res_tail``
     - out
     - One-cycle pulse announcing the end of the drain

Packer ports
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``, ``clk_en``
     - in
     - As for the slice
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - Scan; outputs tied low in the RTL
   * - ``res_valid``, ``res_last``, ``res_empty``, ``res_data[RES_BITS-1:0]``
     - in
     - Results from the select pipeline's last register. The pipeline passes a slice's results as empty from a start that changes ``COMP_SEL`` while the slice is armed or draining until the slice loads a copy again, so that they are neither written nor counted (Interface, Configuration).
   * - ``hold``
     - out
     - Input queue full with the results still on their way (registered)
   * - ``cfg_base[4*34-1:0]``, ``cfg_size[4*30-1:0]``, ``cfg_stride[4*6-1:0]``, ``cfg_active[3:0]``
     - in
     - Buffer b: base address bits 39 to 6, size in dwords, stride in dwords, active; from the top's fabric copy
   * - ``cfg_comp_en[NC-1:0]``, ``cfg_comp_buf[2*NC-1:0]``, ``cfg_comp_off[5*NC-1:0]``
     - in
     - Component map, NC = ``CAPTURE_DWORDS`` + 2
   * - ``cmd_start``, ``cmd_restart``, ``cmd_stop``
     - in
     - One-cycle command pulses, at most one in a cycle
   * - ``cmd_reselect``
     - in
     - With ``cmd_start``: the start changes ``COMP_SEL``, so the queued results are not written
   * - ``capturing``, ``drained``, ``busy``, ``axi_error``, ``stopped[3:0]``
     - out
     - Registered state. ``busy`` is 1 while the packer holds data or writes are outstanding.
   * - ``ovf_pulse``, ``tri_generated``, ``tri_written``
     - out
     - One-cycle pulses: a buffer stopped; a triangle was counted as generated; a triangle was counted as written
   * - ``axi_*``
     - in, out
     - The AXI4 write channels, connected straight to the top's ports

Result format
~~~~~~~~~~~~~

Dword ``v * CAPTURE_DWORDS + k`` of ``res_data`` is captured dword *k* of vertex *v* (0 to 2), and dwords ``3 * CAPTURE_DWORDS`` and ``3 * CAPTURE_DWORDS + 1`` are primitive dwords 0 and 1. ``res_last`` marks the last result of a workgroup. A workgroup with no triangle sends one result with ``res_last`` and ``res_empty`` set and data 0.

Drain pipeline and hand-over
----------------------------

The sequencer arms a full slice when it is the head of the API order or next after it. An armed slice reads ahead and fills its pipeline up to its output register, then waits. It presents its first result in the cycle after ``go`` and one result in every later cycle, except one idle cycle for each bank conflict.

Slices hand over without a gap. A draining slice raises ``res_tail`` exactly ``TAIL_LEAD`` = 2 cycles before the cycle in which its last result is on ``res_*``, or in the cycle after ``go`` if that is later (short workgroups). The top registers ``res_tail`` and drives ``go`` of the next slice in API order from a second register, so that slice's first result follows in the next cycle. If the next slice is not armed yet, the top remembers the hand-over and sends ``go`` once it is. The head slice with no slice draining before it gets ``go`` together with ``arm``.

``res_tail`` comes from the triangle count and the index rows actually read, never from counts made while writing, so that a workgroup with unwritten or stale rows cannot make two slices overlap.

Hold
~~~~

The packer's input queue has six entries, and the select pipeline sees ``hold`` three cycles late. The packer therefore raises ``hold`` when the entries in use, plus the results that the select pipeline may still deliver before its last ``hold`` value reaches it, would fill the six entries. ``hold`` falls as soon as an entry frees, and the queue does not run dry while the select pipeline holds results for it. The top registers ``hold`` twice, and places a copy of the second register beside each slice, beside each of the select pipeline's pair registers (slices 0 and 2, slices 1 and 3) and beside the last select register and the sequencer's hand-over registers, so that all of them see the same value in the same cycle. A cycle with ``hold`` at 1 is frozen for every slice's drain, the hand-over and the select pipeline: no register there changes apart from the write path, which never stalls, and SRAMs keep their read address and chip enable so that their outputs stay valid. Counted in cycles without hold, all timing above is exact.

Clock gating
~~~~~~~~~~~~

Each partition gates its clock at the root with one ``ICGx1_ASAP7_75t_R`` behind a wrapper, right behind its ``clk`` pin, with the test enable on ``scan_en``. Slices run while filling, armed or draining, the packer while results are on their way to it or ``busy`` is 1. ``clk_en`` is forced to 1 while the partition's reset is asserted, while ``test_mode`` is 1 and while a start, restart or stop is pending, because a partition with synchronous reset must have a clock to be reset or to take a command.

In the top, synthesis gates registers whose load enables are early, at most 32 bits to a gate, so that each gate stands beside its registers. Two groups load from late or crossing signals and get gates of their own with a registered enable:

- The two pair registers of the select pipeline load from the slices' result ports. Each pair's data clock runs while either of its slices is draining or the pair holds a result. A slice presents results only in its draining state, so no load is lost.
- The fabric's configuration copy loads from the APB side over the crossing. Its clock runs during the fabric reset and in the cycle of a start.

The registers of the top that still take every edge at idle are then the ingress arrival registers, the fabric's query counters and the control logic.

Resets and crossings
--------------------

Each domain has its own reset synchronizer in the top (two flops, asserted and released on its own clock). Registers use synchronous reset, because the kit's scan flops have no asynchronous reset. While ``test_mode`` is 1 the synchronizers are bypassed, so that the resets are controlled from their ports during scan.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Crossing
     - Scheme
     - Rule
   * - Capture enable, APB to fabric
     - Two-flop synchronizer
     - Level. The fabric's edge register loads the synchronized value during its own reset, for 4 cycles after it, and while the synchronized ``presetn`` is asserted, so that no reset makes an edge.
   * - Restart and snapshot, APB to fabric
     - Toggle and two-flop synchronizer
     - Same edge rule as the enable.
   * - Configuration, APB to fabric
     - Qualified by the synchronized enable
     - Written only while the enable is 0, and copied on the fabric's enable edge, at least three ``clk`` cycles after the last write.
   * - Snapshot data and acknowledge, fabric to APB
     - Toggle, qualified
     - The fabric copies the counters into a holding register, then toggles the acknowledge. The APB side copies the holding register after the synchronized acknowledge edge. The holding register changes only on the next request.
   * - Overflow, fabric to APB
     - Request held until acknowledged
     - A stop raises a request, and later stops merge into it until the synchronized acknowledge returns. A stop while the acknowledge is up waits for it to fall and raises a new request. The APB side makes one ``pclk`` pulse for each request, so two pulses are at least six ``pclk`` cycles apart. A0 has no load on that pulse; it is kept in the netlist for B0, where it sets ``STATUS.OVERFLOW``.
   * - Status levels, fabric to APB
     - Two-flop synchronizer
     - ``CAPTURING``, ``DRAINED``, ``AXI_ERROR``, ``STOPPED`` and ``FABRIC_RESET``
   * - ``rst_n`` to the APB side, ``presetn`` to the fabric
     - Two-flop synchronizer
     - Used to ignore toggles and to end waits for an acknowledge.

Each crossing path has ``set_max_delay -ignore_clock_latency`` of one period of the receiving clock and ``set_false_path -hold``.

DFT
---

Full scan with ``SDFH`` flops, which have only QN, so chains invert. Each partition has four chains, and the top has four on ``clk`` and one on ``pclk``: 25 chains, each with its own top port pair. Scan ports are declared in the RTL of every level with outputs tied low, and chains are stitched by location after global placement. No chain ends on the first stage of a synchronizer.

Stepping B0
-----------

Change 1 adds about 20 gates and a flop to the append loop from spare cells. The A0 append loop must keep at least 250 ps of setup slack at the slow corner after routing. Change 2 adds one ``pclk`` flop and a few gates, set by the overflow pulse that A0 already carries to the APB side, at ``STATUS[12]``. Every level carries 2% of its instances as spare cells, spread evenly, with spare flops on existing clock leaves and scan chains, and spare inputs tied on M2 or above.

Overflow rule
~~~~~~~~~~~~~

Change 1 places a triangle only if it fits in every buffer that receives it, with the fit test of each buffer as in A0 (Interface, section Overflow (A0)). The first triangle that does not fit is placed in no buffer, not even in the buffers that it fits. Each buffer that it does not fit stops on that triangle and sets its ``STATUS.STOPPED`` bit. The buffers that it fits keep their offsets, and their ``STOPPED`` bits stay 0. As in A0, a triangle counts as written if it is placed in at least one buffer.

From that triangle on, nothing is placed and no triangle counts as written until capture starts (``CTRL.ENABLE`` written from 0 to 1) or restarts (``CMD.RESTART``). Triangles drained while capture is on still count as generated, the misfit included. Dwords placed before the misfit are written as in A0, at the end of their workgroup or at the next command. ``rst_n`` also ends the halt, but capture then stays off until the next start.

No remaining space changes while placing is halted, so no further buffer stops. A start or restart therefore leads to one overflow event at most, and buffers that stop on the same triangle make one event. Buffers that receive nothing (inactive, with an invalid stride, or with no enabled component inside the stride) are not tested.

Overflow status bit
~~~~~~~~~~~~~~~~~~~

Change 2 makes ``STATUS[12]`` (``OVERFLOW``) a sticky bit on ``pclk``. It is set by the overflow pulse of the APB side (see Resets and crossings), so every stop sets it, and stops merged into one request set it once. It is cleared only by a write to ``STATUS`` with bit 12 at 1. A write with bit 12 at 0, a read and a write to any other register leave it unchanged. A pulse in the same ``pclk`` cycle as a clearing write leaves the bit set, so that no stop is lost.

The bit is an APB register. ``presetn`` clears it. ``rst_n`` alone neither clears nor sets it, although it clears ``STOPPED``. A stop whose request is still in the crossing when either reset is asserted may or may not set the bit, because each reset clears its own side of the handshake. In A0 the bit reads 0.
