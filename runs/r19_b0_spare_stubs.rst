r19: stubs of their own for the spares' tied pins, and change 1 again
=====================================================================

In r18 the router reached each spare's tied inputs itself and joined the vias of neighbouring inputs on one M2 track, 54 nm apart. Once B0 puts two such inputs on different nets, their line ends stand 26 nm apart, under the 31 nm end-to-end rule of M2, so the B0 ECO passed over the nearest spares and used some 8.5 to 11.7 um from the loop. We changed the A0 route stage so that every tied pin of a spare gets a via and a stub of its own, rebuilt the packer and the slice, and ran change 1 again. The ECO now takes spares 1.1 to 6.5 um from the points where it seeks them and passes over none, and B0 meets setup with 51.5 ps on the append loop.

This A0 packer is also the first built with the packer settings of the merge before this run (the whole result bus at the foot), so it was rebuilt from the floor plan and differs from r18's in every stage.

Stubs on the tied pins
----------------------

``flow/spare_stubs.tcl`` now lays a via onto M1 and a 38 nm M2 stub on every tied input of a spare and on the output of each group's tie cell, under the rule that held for the outputs' stubs: 80 nm from any other stub on its own or the next track, 20 nm from one two tracks away, and clear of the cells' M2. Any two inputs can then be put on different nets in B0 and keep their full stubs, with line ends at least 80 nm apart on a track. While the stage routes, each tied pin leaves its tie net and its stub's M2 becomes a pin of the net, so the router joins the stubs from M2 and draws no via onto M1 of its own. The pins join their nets again after the routed repair, and the stubs become routed wire of the tie net. The inputs that have M2 of their own (the XOR2x1 inputs and the flop's D) stay on the tie net, with V1 blocked over their M1 bars.

It took six runs of the packer's route stage to get there:

.. list-table::
   :header-rows: 1

   * - Try
     - What happened
     - Change
   * - 1
     - no place for the B input of ``spare_38_1``, whose output stub, laid first, took the only spots
     - a cell's pins are laid together, the one with fewest places first, with a search that goes back
   * - 2
     - routed, but the new check found 3 pairs of tie vias 54 nm apart, two of them at XOR2x1 inputs that the router had reached by a via onto their M1
     - XOR2x1 inputs and D made pins on their own M2 as well
   * - 3
     - 584 shorts on M2 between those pins and the cells' own M2, which the router counts once the cell's pin leaves its net; the route did not close (632 violations)
     - XOR2x1 inputs and D left on the tie net, with V1 blocked over their M1 bars
   * - 4
     - 41 corner spacing faults between tied stubs and the blockages around output stubs two tracks away, and the routed repair, after the pins had joined their nets, left two vias 54 nm apart at ``spare_121_2`` and ``spare_121_3``
     - tied stubs keep the cells' M2 spacing from the outputs' blockages, and the pins join their nets after the routed repair
   * - 5
     - no places for ``spare_28_3`` (an INV between two laid neighbours)
     - a cell that finds no places is laid again together with the spares laid beside it in its row
   * - 6
     - 0 violations, every stub reached, 0 pairs
     -

The stage also fails now where two vias onto M1 of one tie net on different pins stand nearer than 64 nm on a track, the via's 28 nm of M2 and the 36 nm gap that the B0 ECO leaves between the stub ends it cuts apart. We ran this check alone on three routed databases with the old stubs, and it failed on each: 260 pairs in r18's packer, 281 in this run's packer and 75 in this run's slice, all 54 nm apart (for example ``spare_0_4/B`` and ``spare_0_4/A1``, and ``spare_tie_0/L`` and ``spare_0_2/A``).

A0 results
----------

``make THREADS=4 layout-xfb_packer`` and ``make THREADS=4 layout-xfb_slice`` at commit deba119. For the old stubs we ran the route and final stages of the commit before it from the same clock tree databases, outside the build. From the packer's route log:

::

   Spare stubs: 1022 outputs, 2044 tied pins, 438 tied inputs on M2 of their own
   Spare stubs: 2044 of 2044 tied pins reached on their stubs
   Spare stubs: 3796 of 3796 spare pins have a via onto M1
   Spare stubs: 0 pairs of tie vias on different pins nearer than 64 nm on one M2 track
   Antenna violations: 0

From the slice's:

::

   Spare stubs: 266 outputs, 532 tied pins, 114 tied inputs on M2 of their own
   Spare stubs: 532 of 532 tied pins reached on their stubs
   Spare stubs: 988 of 988 spare pins have a via onto M1
   Spare stubs: 0 pairs of tie vias on different pins nearer than 64 nm on one M2 track

Setup and hold are the worst slack of the final stage reports (``6_final.clock.rpt``), on extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Packer, old stubs
     - Packer, new stubs
     - Slice, old stubs
     - Slice, new stubs
   * - Route violations (last round, ``6_route.drc.rpt``)
     - 0
     - 0
     - 0
     - 0
   * - Spare pins with a via onto M1
     - 3796 of 3796
     - 3796 of 3796
     - 988 of 988
     - 988 of 988
   * - Tie via pairs nearer than 64 nm
     - 281
     - 0
     - 75
     - 0
   * - Setup at SS
     - +10.6 ps
     - +11.7 ps
     - +39.4 ps
     - +42.0 ps
   * - Hold at FF / SS
     - +7.8 / +13.7 ps
     - +5.8 / +17.0 ps
     - +20.1 / +38.2 ps
     - +20.1 / +40.0 ps
   * - Append loop, bounded paths
     - 260.6 ps
     - 261.7 ps
     -
     -
   * - Into the loop from other registers / from inputs
     - 89.1 / 68.3 ps
     - 87.7 / 68.4 ps
     -
     -

The packer has 49,263 cells after routing (r18: 49,957) and the slice 13,859. The route stage took 55 s on the packer (32 s in r18) and 23 s on the slice.

The wiring check that the B0 ECO runs counts every place where a tie net's routed wire meets a stub: the A0 packer alone has 4,189 such faults (1,969 dead ends and 2,220 overlaps of a net with itself), all on the tie nets, against 0 in r18's A0. They are not rule faults, and sign-off's ``routing`` and ``drc`` checks on the B0 packer, which keeps all this wiring, pass. We looked at none of them one by one.

B0
--

``make THREADS=4 b0-packer b0-packer-eq b0-packer-compare``, then sign-off from the patched copy with ``--only frozen``, ``--only slack``, ``--only routing`` and ``--only drc`` (twice, the second with ``--seed 2``), each with its own ``--out``. From the ECO report:

::

   placed of buffer 3: _36119_ (AND2x4_ASAP7_75t_L)
   T: 4 loads take the placing T, 3 its complement, 1 read placed of buffer 3
   spare spare_26_4 (AOI21x1_ASAP7_75t_R) at 57.02 35.91 um, 3.2 um from the point it was sought at
   spare spare_26_3 (INVx1_ASAP7_75t_R) at 56.86 35.91 um, 5.1 um from the point it was sought at
   spare spare_26_0 (NAND2x1_ASAP7_75t_R) at 56.54 35.91 um, 1.3 um from the point it was sought at
   spare spare_27_4 (AOI21x1_ASAP7_75t_R) at 66.85 36.18 um, 6.5 um from the point it was sought at
   spare spare_26_2 (NOR2x1_ASAP7_75t_R) at 57.56 35.91 um, 1.1 um from the point it was sought at
   spare spare_26_7 (SDFHx1_ASAP7_75t_R) at 58.97 35.64 um, 2.8 um from the point it was sought at
   spare spare_26_5 (OAI21x1_ASAP7_75t_R) at 56.11 35.64 um, 2.9 um from the point it was sought at
   31 nets routed again, 106 vias onto M1 held with stubs, 0 stubs under the minimum length of M2, 10 pins reached on their own M2
   vias onto M1 of the touched nets: 106 in A0, 0 gone, 0 new
   antenna violations: 0
   wiring faults: 4379
   router rule violations: 4379
   cells: 0 added, 0 removed, 0 moved, 0 changed master
   B0, append loop, setup at the slow corner: 51.5 ps, from u_append.stopped_q[0]$_SDFFE_PP0P_/QN to u_append.room[35]$_SDFFE_PP0P_/D
   B0, fit decision to every register, setup at the slow corner: 45.9 ps, from u_append.stopped_q[0]$_SDFFE_PP0P_/QN to u_append.seq_busy$_SDFFE_PP0P_/D

The report has no line of spares passed over for cramped inputs: the skip that 3ca8b5c added to the ECO passed over none. Six of the seven spares come from group 26 and the fit gate from group 27. Of the 4,379 wiring faults, 4,189 are A0's at the tie nets' stubs, as above. The ECO adds 190: 120 dead ends and 94 overlaps on the nets that it routes again, less 24 of A0's on the two tie nets among them.

::

   layers through M1: 19 compared, 0 differ
   PASS  frozen       7 of 7 items passed, 86 s
   PASS  slack        30 of 30 items passed, 165 s
   figures: period_ns=0.888 setup_slack_ns=0.012917 hold_slack_ns=0.004145
   PASS  routing      6 of 6 items passed, 188 s
   PASS  drc          3 of 3 items passed, 159 s
           note: the deck ran on 36 of the die's 176 windows; --seed draws others

The equivalence check of the ECO netlist with the patched RTL exited 0 in 12 s. It was seen to fail on a damaged netlist in r18 and was not damaged again. The GDS comparison found 318,023 cells in both layouts with none added, removed, changed or moved, and every layer through M1 equal.

Sign-off's worst setup path at SS (+12.9 ps) runs from ``axi_awready`` to a clock gate enable, as in A0 (+13.3 ps in the ECO's report), and its worst hold (+4.1 ps at FF) from ``axi_wready`` to another. Neither touches change 1. The first ``drc`` draw covers 380 of the 1,314 spare and tie cells and all seven spares that change 1 uses. The second (``PASS  drc  3 of 3 items passed, 162 s``) covers 391, again with those seven, and the two draws together cover 62 distinct windows and 609 of the 1,314 cells. We read the windows from the gate layer of each window's GDS.

Append loop
-----------

.. list-table::
   :header-rows: 1

   * - Path (slow corner)
     - A0
     - B0
   * - Append loop, worst
     - 261.7 ps
     - 51.5 ps (``stopped_q[0]`` to ``room[35]``)
   * - Fit decision to every register
     - 280.1 ps
     - 45.9 ps (``stopped_q[0]`` to ``seq_busy``)
   * - ``seq_data_mask[0]`` to ``may_place``
     - 104.0 ps
     - 103.4 ps
   * - ``rst_n`` to ``room[103]``
     - 92.7 ps
     - 79.1 ps
   * - ``rst_n`` into the loop, worst (``beat[9]``)
     - 73.4 ps
     - 65.9 ps
   * - ``u_egress.w_loaded`` to ``may_issue`` (worst from other registers)
     - 87.7 ps
     - 87.9 ps
   * - ``res_valid`` to ``may_place`` (worst from inputs)
     - 68.4 ps
     - 68.6 ps

The loop and decision figures are the ECO report's. We timed the other paths in a separate session on each database with its own parasitics, because A0's worst entering paths are no longer those of r18. Change 1 takes 210.2 ps of the loop's slack, against 272.9 ps in r18. On the worst path the four new gates take 183.1 ps (48.3, 27.1, 57.3 and 50.4 ps, against 196.7 ps in r18), and the place gate, an AOI21x1 3.2 um from the point it was sought at, drives six pins with 5.8 fF at a slew of 95 ps. Since the loop meets setup, the ECO's choice of spares was left as it is.

The ``rst_n`` path to ``room[103]`` loses 13.6 ps by load: the AND gate of ``rst_n`` and no reposition (``_36366_``) drives the placing gate as well, 19.5 to 23.5 fF, and its slew rises from 83 to 100 ps. The Timing constraints document (section Crossings and resets) gives these paths for r14, r18 and r19.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r18
     - r19
   * - Tied spare pins with a stub of their own (packer)
     - 0
     - 2,044, and 438 on their own M2
   * - Tie via pairs nearer than 64 nm (packer)
     - 260
     - 0
   * - A0 packer route violations
     - 0
     - 0
   * - Spares passed over by the ECO
     - 3 (``spare_17_4``, ``spare_10_4`` twice)
     - none
   * - Distance of the spares from where they were sought
     - 0.7 to 11.7 um
     - 1.1 to 6.5 um
   * - Append loop, A0 and B0, SS
     - 261.7 and -11.2 ps
     - 261.7 and 51.5 ps
   * - Sign-off ``slack``, B0 packer
     - fail, -3.8 ps at SS
     - pass, +12.9 ps at SS, +4.1 ps hold at FF
   * - Frozen check, equivalence, GDS through M1
     - pass, exit 0, equal
     - pass, exit 0, equal
   * - Sign-off ``routing`` and ``drc``, B0 packer
     - pass, pass (36 of 176 windows)
     - pass, pass (36 of 176 windows in each draw)

Unchecked and open
------------------

- The A0 packer and slice of this run had no sign-off run of their own. The B0 packer's ``routing`` and ``drc`` checks keep all of A0's wiring but for the 31 touched nets, and the ``drc`` deck ran on sampled windows only.
- The whole B0 packer sign-off was not run, nor ``electrical`` on this B0.
- ``eco/b0/a0_stubs.tcl``, which lays the stubs on a routed top that lacks them, now also tears up the tie nets and routes them again to the stubs. It was not run, because there is no routed top on the current floor plan, and the top's B0 ECO was not run either.
- The wiring check counts 4,189 dead ends and overlaps at the A0 tie nets' stubs, which hide the ECO's own count unless A0's is taken off.
- No path entering the append loop has the 250 ps reserve, and every ``rst_n`` path loses slack in B0 (13.6 ps to ``room[103]``).
- The packer's port skew from its delayed AXI ready clock gates (r16) was not looked at again.

Whole B0 sign-off
-----------------

The B0 packer was then run whole through the sign-off command from the patched copy, with ``--record``, on the ECO database of the packer that r17 signed off (``make b0-packer b0-synth-xfb_packer``, then ``signoff run signoff/xfb_packer_b0.toml -j 4 --record`` in ``build/b0/src``, on commit ce22f2a). A first run failed its design check only because the copy held no documents, and the copy now takes ``doc/`` too. Lines from the second run::

    PASS  frozen       7 of 7 items passed, 154 s
    PASS  slack        30 of 30 items passed, 414 s
    PASS  gatesim      24 of 24 items passed, 2484 s
    PASS  mutants      2 of 2 items passed, 2533 s
    SIGNOFF PASS xfb_packer_b0: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record

Setup is +12.9 ps at SS and hold +4.1 ps. The lock check has nothing to compare from inside the copy, which holds the same limit files as the project. The top's B0 ECO and its sign-off wait for a routed top.

