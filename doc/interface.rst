Interface
=========

This document specifies what is seen at the ports and registers of ``xfb_top``, the transform-feedback capture unit. A testbench can be written from it alone. Sizes are given for ``CAPTURE_DWORDS`` = 8, the captured dwords per vertex. All fabric ports are sampled and driven on the rising edge of ``clk``, all APB ports on the rising edge of ``pclk``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Fabric clock, 888 ps
   * - ``rst_n``
     - in
     - async
     - Fabric reset, active low, also the reset of the AXI interface
   * - ``pclk``
     - in
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - async
     - APB reset, active low
   * - ``sw_valid``, ``sw_ready``
     - in, out
     - clk
     - Shader write handshake
   * - ``sw_addr[11:0]``
     - in
     - clk
     - Slice ``[11:10]``, kind ``[9:8]``, index ``[7:0]``
   * - ``sw_data[255:0]``
     - in
     - clk
     - Write data, dword *k* in bits ``[32k+31:32k]``
   * - ``wgd_valid``, ``wgd_ready``
     - in, out
     - clk
     - Workgroup descriptor handshake
   * - ``wgd_data[63:0]``
     - in
     - clk
     - Descriptor, see below
   * - ``axi_aw*``
     - out, ``axi_awready`` in
     - clk
     - AXI4 write address channel: ``axi_awid[3:0]``, ``axi_awaddr[39:0]``, ``axi_awlen[7:0]``, ``axi_awsize[2:0]``, ``axi_awburst[1:0]``, ``axi_awlock``, ``axi_awcache[3:0]``, ``axi_awprot[2:0]``, ``axi_awqos[3:0]``, ``axi_awvalid``, ``axi_awready``
   * - ``axi_w*``
     - out, ``axi_wready`` in
     - clk
     - AXI4 write data channel: ``axi_wdata[511:0]``, ``axi_wstrb[63:0]``, ``axi_wlast``, ``axi_wvalid``, ``axi_wready``
   * - ``axi_b*``
     - in, ``axi_bready`` out
     - clk
     - AXI4 write response channel: ``axi_bid[3:0]``, ``axi_bresp[1:0]``, ``axi_bvalid``, ``axi_bready``
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - in
     - pclk
     - APB3 request
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - pclk
     - APB3 completion
   * - ``scan_en``, ``test_mode``
     - in
     - static
     - Both 0 in functional mode, both 1 in scan shift
   * - ``scan_in[24:0]``, ``scan_out[24:0]``
     - in, out
     - clk, pclk
     - Scan chains 0 to 23 on ``clk`` (slice *s* owns chains 4s to 4s+3, the packer 16 to 19, the top 20 to 23), chain 24 on ``pclk``

Every input is registered at the port and every output leaves a register, with buffers only in between. The APB port is the first exception: to complete an access without wait states, its response registers are loaded at the end of the setup phase from the request inputs, which have 6 ns there. The second exception is ``axi_awready`` and ``axi_wready``, which also drive the load enables of the AW and W output registers directly, so that a beat is presented again in the cycle after it is accepted.

Shader writes
-------------

A write is accepted in a cycle in which ``sw_valid`` and ``sw_ready`` are both 1. ``sw_addr`` selects the slice, the kind and the index:

.. list-table::
   :header-rows: 1

   * - Kind ``sw_addr[9:8]``
     - Meaning
     - Data used
   * - 0
     - Vertex ``index``: stored in bank ``index[1:0]``, row ``index[7:2]``
     - ``sw_data[255:0]``, dwords 0 to 7 of the vertex
   * - 1
     - Primitive row ``index`` (triangle number)
     - ``sw_data[63:0]``, primitive dwords 0 and 1
   * - 2
     - Index triplet of triangle ``index``
     - ``sw_data[7:0]``, ``[15:8]``, ``[23:16]``: local vertex indices of vertices 0, 1 and 2
   * - 3
     - Reserved: the write is accepted and discarded
     -

``sw_ready`` is 0 while the fabric is in reset and while the write ingress holds two writes. A write to a slice that is not filling (no begin descriptor since its last end descriptor, or none since reset) is accepted and discarded. A write whose workgroup's begin descriptor was accepted but still waits for its slice is held, not discarded. A later write to the same slice, kind and index in the same workgroup overwrites the earlier one.

The write port takes one SRAM row per cycle, so a workgroup of V vertices and P triangles needs V + 2P accepted writes.

Workgroup descriptors
---------------------

A descriptor is accepted in a cycle in which ``wgd_valid`` and ``wgd_ready`` are both 1.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Begin
     - End
   * - Kind
     - ``[0]``
     - 0
     - 1
   * - Slice
     - ``[2:1]``
     - slice to fill
     - slice that is full
   * - Triangle count
     - ``[16:8]``
     - ignored
     - 0 to 256
   * - Other bits
     -
     - ignored
     - ignored

A begin makes its slice filling. If the slice is not free (filling, full or draining), the begin is held at the ingress until the slice is free, and ``wgd_ready`` falls once the ingress holds two descriptors. An end makes its slice full, with triangles 0 to count-1 to be drained. An end for a slice that is not filling is discarded. A triangle count above 256 is taken as 256.

Slices are drained in the order in which their begin descriptors were accepted, which is the API order. A full slice drains once every slice begun before it has drained. A workgroup with a triangle count of 0 drains as one empty result that writes nothing.

The unit processes writes and descriptors in the order in which they were accepted. A write and a descriptor accepted in the same cycle may be processed in either order. The front end must keep these rules, and the testbench asserts them:

- the first write of a workgroup is offered after its begin descriptor was accepted;
- an end descriptor is offered after the last write of its workgroup was accepted;
- the begin of workgroup n + 4 is offered after the end of workgroup n was accepted, because the begin of a busy slice blocks every descriptor behind it.

The front end numbers its slices round robin, but the unit takes the slice from each begin. After ``rst_n`` the front end may carry on with its own count.

Capture
-------

Capture is on from the start command until the stop command, or until ``rst_n``. While capture is on, every triangle that is drained counts as generated, and is written to the buffers that its components are mapped to (with one exception at a start, see Configuration). While it is off, slices fill and drain as usual and their triangles are discarded without being counted.

Records
~~~~~~~

Each buffer *b* has a base address (64-byte aligned), a size in bytes, a stride in dwords (1 to 32) and an active flag. Each of the ``CAPTURE_DWORDS`` + 2 components (captured vertex dwords 0 to ``CAPTURE_DWORDS``-1, then primitive dwords 0 and 1) has an enable, a buffer and a dword offset in the record. A component whose offset is not below its buffer's stride is not written.

The vertex dwords that are captured are chosen by ``COMP_SEL``: captured dword *k* is vertex dword ``COMP_SEL[3k+2:3k]``.

A triangle takes 3 x stride dwords in each buffer that receives it: the record of vertex *v* (0 to 2) starts at dword ``offset + v * stride``, where ``offset`` is the buffer's current dword offset. Each vertex record holds that vertex's mapped components and both primitive dwords, if mapped. The byte address of dword *d* of buffer *b* is ``base + 4d``. Dwords of a record that no component maps to are not written (their strobes are 0). Where two components map to one dword, the one with the higher component number is written.

A buffer receives a triangle if it is active, not stopped, and at least one enabled component maps to it with an offset below its stride.

Overflow (A0)
~~~~~~~~~~~~~

Each buffer is checked separately. A triangle fits in buffer *b* if 12 x stride bytes are at most its remaining space. If it fits, it is written, the buffer's offset advances by 3 x stride dwords and its remaining space falls by 12 x stride bytes. If it does not fit, the buffer is stopped: it takes no more data until capture starts or restarts, its ``STATUS.STOPPED`` bit is set, and the overflow event crosses to the APB side. The other buffers go on. A triangle counts as written if it is written to at least one buffer.

Stepping B0 replaces this rule: a triangle is written only if it fits in every buffer that receives it. After one does not fit, nothing more is written or counted as written until capture starts or restarts. Each buffer that the triangle does not fit is stopped, and the overflow event sets ``STATUS.OVERFLOW``. The Specification, section Stepping B0, gives the whole rule.

Beats and AXI writes
~~~~~~~~~~~~~~~~~~~~

Each write is one 64-byte beat: ``axi_awlen`` 0, ``axi_awsize`` 6, ``axi_awburst`` 1 (INCR), ``axi_wlast`` 1, ``axi_awid`` 0, ``axi_awlock`` 0, ``axi_awcache`` 2, ``axi_awprot`` 0, ``axi_awqos`` 0. ``axi_awaddr`` is the beat's address (bits ``[5:0]`` are 0) and ``axi_wstrb`` marks the bytes written. A write with no strobe set is never issued.

Dwords are collected in one partial beat for each buffer. A beat is written once the buffer's offset passes its end. In addition, unwritten dwords of a partial beat are written at once in these cases, and the beat's later dwords follow as a further strobed write of the same address:

- the first triangle of a workgroup that a buffer receives leaves its beat incomplete (so the first write of a workgroup never waits for a later triangle);
- the last result of a workgroup has been placed;
- capture starts, restarts or stops.

Writes are issued in the order in which their dwords were placed. Within one triangle, buffer 0 comes first, then 1, 2 and 3, and the beats of one buffer go in address order. At the end of a workgroup, the writes of its last triangle come first, buffer by buffer with each buffer's partial beat after its complete beats, then the partial beats of the buffers that it did not reach, in buffer order. Each byte is written exactly once for each time a triangle places it.

AW and W of a write are presented in the same cycle when no earlier write waits on either channel. Otherwise AW may lead W. Each channel drops its valid when its own ready has been seen, so an AW may be accepted before its W and the next AW may be presented before the previous W is accepted. A W is never presented before its AW. ``axi_bready`` is 1 outside reset. A response other than OKAY sets ``STATUS.AXI_ERROR``. Writes that were issued are counted until their responses return. At most 1,023 writes await their responses, and while that many do, the packer holds AW back. ``STATUS.DRAINED`` is 1 when the packer holds no data and every issued write has its response.

Throughput
~~~~~~~~~~

A triangle takes one cycle when its three vertices are in different banks and exactly one buffer receives it with a stride of at most 5 dwords. Otherwise a slice spends one more cycle for each bank conflict (two vertices in one bank, even the same vertex, cost one extra cycle, three cost two) and the packer spends one cycle for each 16 dwords, or part of them, of the 3 x stride dwords that the triangle takes in each buffer that receives it (a stride of 10 costs 2 cycles). Slices drain back to back, with no idle cycle between two workgroups of 4 or more triangles.

With the slice at the head of the API order, the packer empty and ``axi_awready`` and ``axi_wready`` both 1, the first W beat of a workgroup is presented at most 16 cycles after its end descriptor was accepted.

Registers
---------

The APB port has no wait states, except as stated for ``CMD`` and ``CTRL``. Registers are 32 bits wide, ``apb_paddr[1:0]`` is ignored, and addresses that the table does not list read 0 and ignore writes, without error. Bits not listed read 0. Writes to RO registers and RO bits are ignored, without error.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 68

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - ``[0] ENABLE``: capture on. A write that changes it waits (``apb_pready`` low) while the fabric is in reset.
   * - 0x004
     - ``CMD``
     - WO
     - ``[0] RESTART``, ``[1] SNAPSHOT``: a 1 issues the command. Reads 0. A write with either bit set waits while the fabric is in reset or while an earlier command is in flight.
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - ``[0] CAPTURING``, ``[1] DRAINED``, ``[2] AXI_ERROR``, ``[3] FABRIC_RESET``, ``[4] ABORTED`` (W1C), set while ``FABRIC_RESET`` is 1, ``[5] BUSY``, ``[11:8] STOPPED`` (one bit per buffer), ``[12] OVERFLOW`` (W1C), set by each overflow event in B0 and 0 in A0 (Specification, section Stepping B0)
   * - 0x00C
     - ``PARAMS``
     - RO
     - ``[3:0] CAPTURE_DWORDS``
   * - 0x010
     - ``COMP_SEL``
     - RW
     - ``[3k+2:3k]``: vertex dword for captured dword *k*. Reset value: captured dword *k* is vertex dword *k*.
   * - 0x020 + 0x10b
     - ``BUF_BASE_LO``\ *b*
     - RW
     - ``[31:6]``: base address bits 31 to 6
   * - 0x024 + 0x10b
     - ``BUF_BASE_HI``\ *b*
     - RW
     - ``[7:0]``: base address bits 39 to 32
   * - 0x028 + 0x10b
     - ``BUF_SIZE``\ *b*
     - RW
     - ``[31:2]``: size in bytes, bits 31 to 2
   * - 0x02C + 0x10b
     - ``BUF_CTRL``\ *b*
     - RW
     - ``[0] ACTIVE``, ``[13:8] STRIDE`` in dwords; a stride of 0 or above 32 makes the buffer receive nothing
   * - 0x060 + 4c
     - ``COMP_MAP``\ *c*
     - RW
     - ``[0] EN``, ``[2:1] BUFFER``, ``[8:4] OFFSET``; *c* from 0 to ``CAPTURE_DWORDS`` + 1
   * - 0x090
     - ``GEN_LO``
     - RO
     - Snapshot of primitives generated, bits 31 to 0
   * - 0x094
     - ``GEN_HI``
     - RO
     - bits 63 to 32
   * - 0x098
     - ``WRITTEN_LO``
     - RO
     - Snapshot of primitives written, bits 31 to 0
   * - 0x09C
     - ``WRITTEN_HI``
     - RO
     - bits 63 to 32

All registers reset to 0 on ``presetn``, apart from ``COMP_SEL``. ``STATUS`` bits 0 to 3, 5 and 8 to 11 follow fabric state through synchronizers, so they lag it by up to three ``pclk`` cycles.

Configuration
~~~~~~~~~~~~~

``COMP_SEL``, ``BUF_*`` and ``COMP_MAP`` can be written only while ``CTRL.ENABLE`` is 0. A write to them while it is 1 completes with ``apb_pslverr`` 1 and changes nothing. The fabric copies them into its own registers when it starts capture. A start copies ``COMP_SEL`` into every slice that is free, filling or full. A slice that is armed or draining at that moment keeps its copy until its workgroup ends. If that start copies a ``COMP_SEL`` other than the slice's copy, none of the workgroup's triangles after the start is written or counted, like a triangle drained while capture is off, even after a later start with the slice's ``COMP_SEL``. Until the first start after power-up or ``rst_n``, the copies hold the reset value of ``COMP_SEL``.

Commands
~~~~~~~~

- Start: ``CTRL.ENABLE`` written from 0 to 1. The fabric flushes its partial beats, copies the configuration, sets every buffer's offset to 0 and its remaining space to its size, clears ``STOPPED``, ``AXI_ERROR`` and both query counters, and turns capture on.
- Stop: ``CTRL.ENABLE`` written from 1 to 0. The fabric flushes its partial beats and turns capture off.
- Restart: ``CMD.RESTART`` while capture is on. A command is in flight from its write until the fabric has taken it, which ``STATUS.BUSY`` shows. The fabric flushes its partial beats, sets offsets and remaining space as at start and clears ``STOPPED``. The configuration and counters are kept. Restart while capture is off does nothing.
- Snapshot: ``CMD.SNAPSHOT``. Both query counters are copied, as they stand at one instant, into ``GEN_*`` and ``WRITTEN_*``. ``STATUS.BUSY`` is 1 from the write until the new values can be read.

Start, stop and restart take effect in the packer between two results. A result is never split: it is either wholly before the command or wholly after it. When a command meets a workgroup in mid-drain, the workgroup's remaining triangles follow the new state (for a start, with the ``COMP_SEL`` exception under Configuration), and the first triangle that a buffer receives after a start or restart is treated as the first of a workgroup.

Commands are carried to the fabric by toggles, in the order in which they were written. Two commands of one kind written before the first takes effect act once or twice, never more. Written together in one ``CMD`` write, ``RESTART`` and ``SNAPSHOT`` act in either order. A snapshot holds the counts after every start, stop or restart written before it.

Query counters
~~~~~~~~~~~~~~

Primitives generated counts each triangle drained while capture is on, whether or not it is written, apart from those that a start leaves uncounted (see Configuration). Primitives written counts each triangle written (see Overflow). A snapshot taken while the counters count returns their values at one cycle, which lies between the write to ``CMD`` and ``STATUS.BUSY`` falling. The two counts of one triangle may rise in different cycles, so a snapshot can hold one but not yet the other.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 32 ``clk`` cycles and 3 ``pclk`` cycles, whichever is longer, with both clocks running
     - Fabric state returns to idle: slices free, ingress and packer empty, capture off, counters, ``STOPPED`` and ``AXI_ERROR`` 0, outstanding writes forgotten. A write accepted in the cycles before ``sw_ready`` falls may or may not reach its SRAM row. ``sw_ready``, ``wgd_ready``, ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` are 0 from the fourth rising ``clk`` edge after ``rst_n`` falls until at least 2 cycles after it rises, and the readies rise within 8 cycles after it ends. APB registers keep their values. ``STATUS.FABRIC_RESET`` is 1 and ``STATUS.ABORTED`` is set. A snapshot in flight ends with ``BUSY`` 0 and its registers unchanged. After reset capture stays off until ``CTRL.ENABLE`` is written from 0 to 1.
   * - ``presetn``
     - 3 ``pclk`` cycles and 4 ``clk`` cycles, whichever is longer
     - APB registers reset. A snapshot in flight is abandoned. Capture goes on unchanged with the fabric's copy of the configuration. The fabric ignores the enable and the command toggles while the APB side is in reset, and sees no edge from the reset itself. After ``presetn`` alone, ``CTRL.ENABLE`` reads 0 while ``STATUS.CAPTURING`` may read 1; writing ``ENABLE`` 1 starts capture afresh.

``rst_n`` also resets the AXI interface, as AXI has one reset for both ends: a write that was issued but not answered is abandoned at both ends. The resets may be asserted asynchronously. Both are released synchronously to their own clocks inside the unit.

The first access after a reset ends may come in the first cycle: APB accesses in the first ``pclk`` cycle after ``presetn`` rises complete normally. Fabric ports accept nothing until their ready rises.

Scan
----

In shift mode (``scan_en`` and ``test_mode`` 1), each of the 25 chains shifts one bit per clock from ``scan_in`` to ``scan_out``. Chains of ASAP7 scan flops invert at each stage. In functional mode ``scan_in`` is ignored and ``scan_out`` is not specified.
