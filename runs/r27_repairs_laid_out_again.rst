r27: three RTL repairs and the timing views, laid out again at every level
===========================================================================

Directed tests at the top's ports found three RTL defects in both steppings and one in the flow. The packer lost about one cycle in six when a triangle took two cycles in it, ``STATUS.DRAINED`` read 1 with 1,024 writes unanswered, and a start that met a draining workgroup recorded its triangles with the previous ``COMP_SEL``. The view stage read the constraints before it set the flag that leaves the input drivers out. All four are repaired and every level is laid out again on the repaired sources, with the B0 ECOs redone on the new A0 databases. The slice, whose RTL did not change, comes out as r17's layout.

Repairs
-------

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause
     - Repair (commit)
   * - Packer rate at two cycles a triangle
     - Hold rose at three queue entries in use and fell below three. The select pipeline sees a fall three cycles later, and at two cycles a triangle the one waiting result was used up first.
     - Hold counts, for each of its last three values that was 0, one result that may still arrive, and rises when those and the entries in use would fill the six entries (a76697b).
   * - ``DRAINED`` with 1,024 writes unanswered
     - The 10-bit count of outstanding writes wrapped, since nothing held AW at its top.
     - AW is held while the writes in flight stood at 1,021 or more in the cycle before, so at most 1,023 await responses (2b8f2d5).
   * - ``COMP_SEL`` at a start
     - A slice that was armed or draining kept its copy, while the packer placed and counted its triangles under the new configuration.
     - Results selected with a ``COMP_SEL`` other than the capture's are passed on as empty, so that they are neither written nor counted: a flag beside each slice port, and marks on the results in flight and in the packer's queue in the cycle in which the start stops the packer's issue (84d4826).
   * - Input drivers in the timing views
     - The view stage sourced the session script, which read the constraints before ``::timing_view`` was set.
     - The flags are set before that read, and the constraints are read once (10493f6).

Tests
-----

The three tests are in the project's bench (Verification, Runs): ``rate`` in the multibuf run, ``outstanding`` in the axi run and ``reselect`` in the conflicts run, each after both resets. They were first written as runs of their own, but the sign-off command allows twelve runs (design check: "15 runs (at most 12)" on the slice's first whole run), so each follows an existing test of its subject. On the RTL before the repairs (841cbe9) with the bench of 076217a:

::

   fail run/test=conflicts,seed=4: ... AXI writes or counters differ from the model: buffer 0: 267 writes seen, model explains 0
   fail run/test=multibuf,seed=5: ... rate, one buffer of stride 6: 256 triangles took 553 cycles from the first to the last W beat, at most 512
   fail run/test=axi,seed=6: ... 1024 AW handshakes without a response, at most 1023 are allowed

On the repaired RTL the bench passes 16 of 16 items at the top. The rate test reads 511 cycles for each stride from 6 to 10 (510 for triangles 1 to 255 and the first triangle's second beat; 553 before) and 127 cycles for 64 triangles in two buffers (137 before).

The packer's proof (``make formal-packer``) now also holds an assertion that the response count never passes 1,023: PASS. With the room check taken out and the count reset to 1,020, a bounded run of the same proof fails that assertion at step 25.

Timing views
------------

The slice's views were written by the old and the new view script from the same routed database. The ``.lib`` files are byte-identical at SS and FF: the input arcs, for example ``arm`` with ``hold_rising`` 109.42/118.75 ps and -42.22/-41.00 ps and ``setup_rising`` 145.73/143.50 ps at FF, are the same before and after, since the model writer does not carry the driver into the arcs. What changed is the session's clock latency report, which had the driver on ``clk``: 280.7 to 376.7 ps before and 250.5 to 342.3 ps after at SS. No margin at the partition pins or in the hand-off changes with this repair.

Layouts
-------

Each level ran the flow from synthesis at eight threads.

.. list-table::
   :header-rows: 1

   * - Level
     - Flow's setup after routing
     - Sign-off
   * - Slice
     - as r17 (RTL unchanged)
     - PASS, 28 checks, setup +44.9 ps, hold +19.1 ps
   * - Packer
     - +20.5 ps; append loop 271.4 ps, paths into it 91.9 ps (registers) and 79.1 ps (inputs)
     - PASS, 27 checks, setup +19.1 ps, hold +11.0 ps
   * - Top
     - -15.3 ps (trial b)
     - see below

The top's first layout on the repaired sources read -30.6 ps in the flow after its ECO stage and -19.8 ps at sign-off (``--only slack``), on 28 of 13,053 endpoints at SS in functional mode: the port write-data register of bit 115 beside slice 1, ``scan_in[6]`` into slice 1 and the AXI inputs into the packer. Two trials of the ECO stage followed, each from the routed database:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Flow, after the ECO stage
     - Sign-off slack
   * - first
     - r26's ECO stage
     - -30.6 ps
     - -19.8 ps, 28 endpoints, 163 ps in all
   * - a
     - routed repair prices a period share at 60% of area, up from 20 (1ea67c8)
     - -18.9 ps (bit 115 meets)
     - not run
   * - b
     - a, and the buffers of single-load chains behind the AXI output ports taken out within the hold margin (624), two BUFx2 ahead of the packer's clock pin, placement legalized where two split buffers overlapped (b15d061)
     - -15.3 ps
     - -17.1 ps, 20 endpoints, 113 ps in all
   * - c
     - b without a delay ahead of the packer's clock pin, and the two spare flops that came earliest given two BUFx2 each ahead of their clock pins (b5d57fe)
     - -18.6 ps
     - -20.6 ps, 25 endpoints, 164 ps in all
   * - e
     - c, with the hold-only buffer removal behind output ports of r26 again, a BUFx6f beside each long driver of the ``test_mode`` tree, and slow edges sought within 30 ps of the limit (419dc9d)
     - -30.9 ps
     - -21.0 ps, 29 endpoints, 191 ps in all; slew and port buffers pass

In trial b the packer's clock step found ``axi_wdata[38]`` no longer in the way (its three slew buffers had taken it 100 um round the packer's foot to a port 5 um from its pin), and the AXI inputs met. But the project's own checks on b failed where r26 passed: the fabric skew was 163.3 ps at SS against at most 100 ps, and 342 of the packer's inputs reached it before its minimum input delays at FF (up to 39.7 ps early at ``res_valid``), since the packer's registers are the latest of the fabric clock and the two cells moved its pin from 309.4 to 367.7 ps. The flat skew report also showed two spare flops of the top on leaf buffers of their own at 659.8 ps, 38 ps before every functional register:

::

   Scope          Pins   Min/ps  Mean/ps   Max/ps  Latest pin
   top            4817    659.9    744.3    771.4  u_ingress.u_write_queue.entry_data[192]$_DFFE_PP_/CLK
   u_packer      11160    754.8    774.2    823.2  u_packer/u_egress.w_data[416]$_DFFE_PP_/CLK

Trial c keeps b's other changes, takes the packer out of the clock step, and brings those spare flops level. Its flat skew is 77.9 ps at SS and 58.5 ps at FF. The AXI inputs miss again (-18.3 ps in the flow), and what is left at sign-off is ``scan_in[6]`` into slice 1 (-20.6 ps), whose port and slice pin lie on one vertical line across slice 3, the AXI inputs into the packer, and the ``res_valid`` outputs of the slices into the pair registers. The first keeps slice 1's clock from coming later and the last keeps it from coming earlier; the packer's clock cannot come later without breaking the skew limit. The whole top run on trial c (``--record``) failed two checks that r26 passed. Electrical: six pins over the slew limit, the worst 628.7 ps at SS, on the ``test_mode`` tree, which is a constant in both modes so that the repairs see no slew on it, and one pin 1.4 ps over that the flow's extraction read under 300 ps. Port buffers: the buffer removal of trial b had left 157 AXI outputs with no buffer between port and logic. Trial d was stopped on that finding. Trial e mends both and is the committed layout. Its routed repair left the port write-data register of bit 115 at -30.9 ps in the flow again, but sign-off reads it at about -20 ps, within the other misses.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run
     - Verdict
     - Figures
   * - ``xfb_slice``
     - whole, ``--record``
     - ``SIGNOFF PASS``, 28 checks
     - setup +44.9 ps, hold +19.1 ps, IR 0.34%, mutants 28 of 30 and 20 of 20
   * - ``xfb_packer``
     - whole, ``--record``
     - ``SIGNOFF PASS``, 27 checks
     - setup +19.1 ps, hold +11.0 ps, IR 0.44%, mutants 29 of 30 and 18 of 20
   * - ``xfb_top``, trial c
     - whole, ``--record``
     - ``SIGNOFF FAIL``, 26 passed
     - failed electrical (slew, port buffers) and mutants (25 of 30); setup -20.6 ps open
   * - ``xfb_top``, trial e
     - whole, ``--record``
     - ``SIGNOFF OPEN``, 27 passed, open on mutants and slack
     - setup -21.0 ps on 29 of 13,053 endpoints, hold +11.2 ps, worst slew 315.3 ps, IR 0.75% and 1.27%, DRC, LVS, levels and goals pass
   * - ``xfb_packer_b0``
     - whole, ``--record``, from the B0 copy
     - ``SIGNOFF PASS``, 27 checks
     - setup +14.4 ps (placing decision to the queue's hold register), hold +11.1 ps
   * - ``xfb_top_b0``, trial e
     - ``--only frozen,routing,lvs,electrical,slack``, from the B0 copy
     - 4 passed, slack open
     - frozen 7 of 7; setup -21.0 ps as A0's
   * - ``xfb_top_b0``, trial e
     - whole, ``--record``, from the B0 copy
     - ``SIGNOFF FAIL``, 27 passed, slack open, mutants failed
     - setup -21.0 ps as A0's, hold +11.2 ps, frozen 7 of 7, DRC and LVS pass; mutants 25 of 30 with A0's survivors, which the pending list named for A0 only
   * - ``xfb_slice_b0``
     - whole, ``--record``, from the B0 copy
     - ``SIGNOFF PASS``, 27 checks
     - as the slice's A0 run, with the patched bench

The slice's first whole run failed its design check on the bench's fifteen runs (at most twelve), which led to the merged runs above; the run in the table is the second. The top's mutant draw on the repaired RTL catches 25 of 30 against 26; the survivors keep clock enables on longer or reload a frozen held result with the value that it already holds, and none shows at the ports (Verification, Mutants). It stands in the pending list.

Stepping B0
-----------

Synthesis built the gates around the packer's placing decision differently, so the first B0 packer ECO stopped on ``0 gates AND3* with inputs u_append.may_place {u_config.receive[1]} {!u_append.fits[1]}``. The ECO now finds each term by its function over the cones of the registers that keep the decision, and builds a missing one from spares (2cc5d9a). It takes 17 gates and a flop, 6.2 to 17.2 um from where they were sought. Both ECOs are equivalent to the patched RTL and equal A0 through M1 (19 layers on the packer, 20 on the top, 0 differ).

Own checks and hand-off
-----------------------

On trial e: scan flush, four-state reset, SLVT (0.0%, 0.2%, 0.0%), spares (2.19%, 2.39%, 4.00%, spread met at every level) and the floor plan checks pass. Flat skew is 78.1 ps at SS and 58.9 ps at FF. Flat hold is met (+13.0 ps at FF in functional mode, +11.0 ps in shift). Flat setup misses by 30.9 ps on 16 ends at SS in functional mode, and three packer inputs arrive up to 12.1 ps before its minimum input delay at FF in both modes. Idle power is 14.17% of full load. ``make handoff`` wrote 13 files for each stepping, and both SDCs of each pass their check.

Not done
--------

- The top does not meet setup and its mutant draw is one short of the bar, so neither top configuration is signed off, and release 1.0 is not declared.
- The B0 top's whole run was made on r27 afterwards. It failed only on the mutant draw, whose row the pending list then gave for A0 alone, and the B0 row was added (6e40501).
- ``make signoff`` from an empty build folder was not run on r27; every result here comes from the stage scripts run one by one, and trials a to e of the top's ECO stage ran from the routed database of the first r27 top with ``-o``. The stages before the ECO stage do not read the settings that changed, so a clean build should give the same layout, but that was not checked.
