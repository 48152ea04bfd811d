Verification
============

The top-level testbench (``tb/``) was written from the Interface document by an engineer who had not written the RTL. Its reference model (``tb/xfb_model_pkg.sv``) predicts every AXI write (address, strobes and data, in order within each buffer and in result order across buffers), the query counters and the status bits. Drivers for the front end, the APB port and the L2 check the port rules on both sides. The bench runs in Verilator as the sign-off command runs it, and every run ends with ``BENCH PASS``. The partitions are tested where they stand, by the same bench.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Content
   * - ``+test=workload +seed=1``
     - Five rounds of four slices filled with 256 conflict-free triangles (stride 5, one buffer), then their end descriptors, with the L2 always ready. Prints ``FIGURE cycles_per_ktri`` and fails on any idle cycle at a hand-over. Gives the full-load activity for power.
   * - ``+test=idle +seed=2``
     - Capture on, clocks running, no workgroups, for idle power.
   * - ``+test=latency +seed=3``
     - Strides of 1, 2 and 4 dwords with one to four buffers, zero- and one-triangle workgroups, first triangles with 0 to 2 bank conflicts, ends straight after the last write. Both west readies must stay high from a quiet point.
   * - ``+test=conflicts +seed=4``
     - Bank conflicts at every workgroup boundary under hold, a stale conflicting index row, begin n+4 during the drain of slice n and ends while all slices are busy. Then starts that land while one slice drains and the next is armed, with ``COMP_SEL`` new since their copies (from reset, and through a stop, a write and a start) and with it written unchanged. If a start copies a ``COMP_SEL`` other than the copy of a slice that is armed or draining, none of that workgroup's triangles after the start may be written or counted. If it copies the slice's ``COMP_SEL``, the workgroup's triangles must be written as usual.
   * - ``+test=multibuf +seed=5``
     - Ten buffer layouts: one to four buffers, strides 1 to 32, colliding and out-of-stride offsets, invalid strides, beats without strobes, and the bound on writes per workgroup. Then packer rate outside the fast case, with the L2 always ready: 256 conflict-free triangles in one buffer of each stride from 6 to 10 must take at most 512 cycles from the first to the last W beat, and 64 in two buffers of strides 1 to 5 at most 129.
   * - ``+test=axi +seed=6``
     - Random, alternating and bursty L2 ready, AW-only and W-only stalls, 3,000 cycles of back-pressure, late responses, SLVERR and DECERR. AW, W and B counts must agree. Then 1,026 single-beat writes with two responses given and the others held back. No more than 1,023 writes may wait for a response, ``STATUS.DRAINED`` must read 0 until the last response arrives, and every write must arrive once the responses flow again.
   * - ``+test=overflow +seed=7``
     - Overflow per buffer, three buffers stopping on one triangle, restart and stop in mid-workgroup with two of four buffers dirty, double restart, snapshots while counting.
   * - ``+test=resets +seed=8``
     - Both resets at minimum length together, an APB access in the first cycle after ``presetn``, ``rst_n`` after six begins with the front end carrying on, ``presetn`` alone in mid-traffic, nine resets at minimum length.
   * - ``+test=resets +seed=12`` from a random start
     - The same from a random start state of every register and memory.
   * - ``+test=crossings +seed=9``
     - ``rst_n`` swept over every cycle of a snapshot, a start and a restart; ``presetn`` over a snapshot; commands written during a long fabric reset.
   * - ``+test=apb +seed=10``
     - Register map, reserved bits and unlisted addresses, errors while enabled, the write-one-to-clear bit, test mode's reset bypass.
   * - ``+test=random +seed=11``
     - All of the above mixed.

Every check that the bench adds was seen to fail on a wrong input. The sign-off command's drain rate and end-to-first-beat latency from these runs, with the run that gave them, are in the README's table of targets and results.

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 in control logic at each level. The scores from the runs named under Coverage are in the table there. The top's draw on r27's RTL catches 25 of 30, one short of the bar, and stands in the pending list. The survivors that remain change no port behaviour that the Interface document fixes:

- clock enables kept on for more cycles (top: the packer's run request, the results-in-flight flag, the command linger count, a slice's enable in reset; packer: the queue's activity flag; every level: the clock gate's test pin held at 1), since an idle partition's state and outputs do not change;
- the slice's held-result load ignoring the freeze, which reloads the value that the next unfrozen edge loads;
- lost resets of the vertex read flag and of the AW-done flag, which reload from reset state within two cycles, well inside the minimum reset length;
- extra index reads while the slice is idle, which no result uses.

For the seven survivors of the top's draw on r27's RTL (five of all modules, two of control logic) every output port of the top was traced at every clock edge of all twelve runs, with the mutant on and off, from the mutated build of that sign-off run. The traces are identical, although every mutant changes its own net in each run (in 3 to 121,575 cycles, or in every cycle for the two inversions), so none of them shows at a port under the bench's stimulus. No other stimulus was tried, and the tracing harness is not part of the repository.

Coverage
--------

The sign-off command measures line and branch coverage over all twelve runs together. A module's instances count once, and both arms of every ``if`` and ``?:`` and every case item count as branches. The bar is 90% of lines and 90% of branches at every level. The runs listed above reach it at all three levels, so no stimulus was added for coverage.

The figures below come from the whole sign-off run of each level in r27, on the current RTL and bench.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Runs passed
     - Mutants caught (all, control)
   * - Slice
     - 231 of 231 (100%)
     - 114 of 114 (100%)
     - 12 of 12
     - 28 of 30, 20 of 20
   * - Packer
     - 568 of 568 (100%)
     - 200 of 201 (99.5%)
     - 12 of 12
     - 29 of 30, 18 of 20
   * - Top
     - 1,249 of 1,249 (100%)
     - 510 of 512 (99.6%)
     - 12 of 12
     - 25 of 30, 18 of 20

Two branches are not reached. The first is the ``else`` of the configuration copy in ``xfb_commands`` (top level only): the copy's registers have their own clock gate, which opens only in reset and in the cycle of a start, so the registers never see an edge in which neither holds. The second is the first arm of the write queue's occupancy in the packer's egress, ``(aw_held > w_held) ? aw_held : w_held``, which counts at the packer and top levels. The W register takes a queue entry only with or after the AW register, so AW never holds more entries than W and the arm cannot be taken. The egress asserts this (``aw_held <= w_held``) beside the bound on the queue, and both assertions hold in every run.

We also proved both assertions, and the bound on the response count, on the packer with free inputs at every port, using SymbiYosys and its PDR engine:

.. code-block:: sh

   sby -f tb/formal/xfb_packer.sby -d build/formal/xfb_packer

The proof passes in about 20 seconds. With the W register allowed to load ahead of AW, the same script fails on ``aw_held <= w_held`` at its 19th step. The proof also holds the bound on writes awaiting responses (the count never passes 1,023). With the egress's room check taken out and the count reset to 1,020, a bounded run of the same script fails that assertion at its 25th step. The other assertions of the packer rely on the slices' result protocol or on AXI responses that follow a write, and are not part of the proof. The arm is left in the count rather than excluded.

Stepping B0
-----------

The B0 bench is the A0 bench with the bench patch of the ECO applied in the B0 copy of the sources (``make b0-source``). Its model places a triangle only where it fits every buffer that receives it, stops every buffer that the misfit does not fit, and remembers whether a stop happened since ``STATUS`` was last read, so that every run compares ``STATUS.OVERFLOW`` at each quiet point as it compares ``STOPPED``. ``make THREADS=4 b0-bench`` runs the sign-off command's bench group on the copy, with the twelve runs above. To change the bench, ``make b0-tb-edit`` copies the patched bench to ``build/b0/tb_edit``, and ``make b0-tb-patch`` writes the patch back from that copy.

The overflow run carries the B0 cases. Besides the model, they read ``STATUS`` and both counters directly, so they hold where the model's candidates disagree. Each capture is started with the flag cleared, so that every stop is seen on its own. The rules are those of the Specification, section Stepping B0.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - How the overflow run checks it
   * - One active buffer, misfit in it
     - Buffer 1 after 4 triangles, and buffer 0 alone in the first B0 block
   * - Two active buffers (0 and 2), misfit in each
     - Buffer 0 after 3 triangles, buffer 2 after 6
   * - Three active buffers (1 to 3), misfit in each
     - Buffer 1 after 2, buffer 2 after 5, buffer 3 at the first triangle
   * - Four active buffers, misfit in each
     - Buffers 0 to 3 after 7, 1, 4 and 3 triangles, and the A0 cases of the run (buffer 3 at the first triangle, buffers 0 to 2 on one triangle, buffer 2 with restarts in mid-workgroup)
   * - Several buffers on one triangle (two stops within one APB period)
     - Buffers 0 and 2 of two, 1 and 3 of three, all four. Each ends its workgroup with the misfit, so a buffer that stopped one triangle late would stop in the next workgroup and set the cleared flag there.
   * - The misfit triangle and later ones are written nowhere and not counted as written, until a start or restart
     - The model matches every AXI write. Each case reads ``STOPPED``, ``OVERFLOW``, ``GEN`` and ``WRITTEN`` after the misfit, after a further workgroup while halted, and after a restart (counters kept) or a new start (counters cleared), which must misfit again at the same triangle. The other active buffers have room for exactly the misfit triangle.
   * - Buffers that receive nothing are not tested
     - In every case with fewer than four active buffers, an inactive buffer with no room has a component mapped to it, and its ``STOPPED`` bit must stay 0.
   * - ``OVERFLOW`` set by every stop
     - Set after each misfit, and still 0 after a workgroup while halted. A start keeps it.
   * - A second stop while the first one's acknowledge is up
     - A start and a restart in mid-drain stop a buffer that holds no triangle twice, about four APB periods apart. The flag is cleared as soon as the first pulse shows and must end set by the second, six ``pclk`` cycles later. In every run that we probed (seeds 7 and 21 to 27), the clear lands in the second pulse's cycle, so the pulse must also win over the clear.
   * - Cleared only by writing 1
     - A write of ``0xFFFFEFEF`` to ``STATUS`` leaves it and a write of ``0x1000`` clears it (first B0 block). Bit 12 written to ``CTRL``, ``CMD``, ``PARAMS`` and ``GEN_LO`` leaves it.
   * - ``rst_n`` alone
     - A set flag stays set while ``STOPPED`` clears, and a clear flag is not set. After a new start the capture misfits again at the same triangle.
   * - ``presetn`` alone
     - The flag clears (first B0 block). While halted, the flag clears, ``STOPPED`` stays, a further workgroup writes nothing and the flag stays 0. A new start ends the halt.

The A0 pulse on the APB side has no other load, so these checks also cover it.

The bench run on commit b765ff0 (``make THREADS=4 b0-bench``) passes 16 of 16 items, with ``bench_cycles_per_ktri`` at 1,000 and ``bench_end_to_beat_cycles`` at 12. The twelve runs take 14.3 s of simulation together (10.8 s before the B0 cases). The overflow run also passed with seeds 30 to 59, and the random run with seeds 20 to 49.

Each new check was seen to fail on a one-line change to the patched RTL in a scratch copy, none of them committed. We ran the overflow run (seed 7) on each, with the bench's error limit raised so that every failing check reports.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change to the patched RTL
     - Checks that failed, among others
   * - The misfit placed in the buffers it fits
     - Model writes, ``STOPPED`` and ``WRITTEN`` after the misfit
   * - Placing never halted
     - Model writes, ``STOPPED`` while halted
   * - Placing not resumed by a start or restart
     - ``OVERFLOW`` and counters after the restart and after the new start
   * - The misfit counted as written
     - ``WRITTEN`` after the misfit and after the new start
   * - Triangles while halted not counted as generated
     - ``GEN`` while halted, and after the new starts that follow ``rst_n`` and ``presetn``
   * - Only the lowest misfit buffer stops on the triangle
     - ``STOPPED`` after the misfit, ``OVERFLOW`` while halted (set by the late stop)
   * - ``STOPPED`` not cleared by a start or restart
     - ``STOPPED`` after the start
   * - ``STOPPED`` not cleared by ``rst_n``
     - ``STOPPED`` after ``rst_n``
   * - The flag never set
     - ``OVERFLOW`` after every misfit, the second-stop case
   * - Cleared by any write to ``STATUS``
     - Write of 0 (first B0 block)
   * - Cleared by bit 12 written to any register
     - ``OVERFLOW`` after bit 12 was written to other registers, and after a start
   * - Cleared by a start
     - ``OVERFLOW`` after the start
   * - Cleared by ``rst_n``
     - ``OVERFLOW`` after ``rst_n``
   * - Set by ``rst_n``
     - ``OVERFLOW`` after ``rst_n`` with the flag clear
   * - Not cleared by ``presetn``
     - ``OVERFLOW`` after ``presetn``, while halted after it, and after the new start
   * - A clear wins over a pulse in the same cycle
     - ``OVERFLOW`` after the second stop
   * - A stop during the acknowledge lost
     - ``OVERFLOW`` after the second stop
   * - A stop during the acknowledge kept pending for ever
     - ``OVERFLOW`` while halted after the second stop

Open points of the B0 bench:

- Only the bench group runs on the B0 copy. Mutants, coverage and the netlist runs of the sign-off command have not been run for B0.
- The guard that fails a B0 counter check when a reset cuts its snapshot short was not seen to fail, because no reset falls into those snapshots.
- The lag from a stop to ``OVERFLOW`` is not measured, as for the other status bits.
- A stop whose request is in the crossing when a reset is asserted may or may not set the flag, and the bench accepts either.
- Two stops at different triangles closer than about four APB periods are not produced, since each needs its own start or restart to land in the packer.

Known limits
------------

- Start, stop and restart take effect at a point that the bench cannot see, so the model finds it from the writes and allows it up to 300 cycles after the APB write.
- Scan shift is not exercised by the bench, since the RTL ties the scan outputs low. A separate scan shift simulation covers the stitched netlists.
- On the top's final netlist, where the scan chains are real, the top's chains shift random values into the partitions' reset and control inputs during the bench's 64 scan shifts, while the partitions, simulated there as RTL, do not shift. In r11 the slice's ``write_before_arm`` assertion fired there in ``+test=apb`` from every start. The partitions' protocol and state checks are now off while ``scan_en`` is high and until the next reset has acted, because a shift leaves their state arbitrary. The synthesized netlist, which has no chains, passed the same run.
- The lag of the status bits behind fabric state is not measured.
- No run makes two starts while one slice is armed or draining, the first of them with a ``COMP_SEL`` other than the slice's copy. Under the Interface, none of that workgroup's triangles after the first start is written or counted, even after a start with the slice's own ``COMP_SEL``, and the RTL keeps the slice's flag set until the slice loads a copy. The bench's model compares the ``COMP_SEL`` of each triangle's workgroup with the capture's alone, so it would expect the triangles after a second start with the slice's ``COMP_SEL`` written, and the bench would report such a run as failing although the design follows the Interface.
- The A0 overflow pulse on the APB side drives nothing, so no A0 test observes it. The B0 bench observes it through ``STATUS.OVERFLOW`` (see Stepping B0).
- Random runs beyond the fixed seeds are not part of the sign-off runs. A sweep of seeds 20 to 79 of ``+test=random`` found four failures, all in the bench's drain estimate, which the bench now follows (run record r05); the same sweep then passed 60 of 60.
- Under L2 back-pressure, queue entries without strobes still take a turn in the AW and W registers, so some open cycles carry no write. The Interface document gives no write rate under back-pressure, so the bench does not bound it.
