r18: change 1 on the rebuilt A0 packer
======================================

We rebuilt the A0 packer at commit ecdc997, which keeps the 24 gates that change 1 taps as synthesized and delays each AXI ready clock gate by one buffer, and ran the B0 ECO on it. The ECO stopped three times before it ran through. Each fix is in the ECO scripts, and A0 was not changed. The B0 packer is equivalent to the patched RTL, equals A0 through M1 and passes the frozen check. Change 1 lowers the append loop's worst slack by 272.9 ps, however, so B0 misses setup at SS by 11.2 ps in the ECO's report and by 3.8 ps in sign-off's.

A0
--

``make THREADS=4 layout-xfb_packer`` went from RTL to GDS and timing views in 2 min 20 s. Lines from the floor plan log, the final log and the final reports:

::

   Kept for B0: 24 gates
   Utilization: 49957 cells, 8337.4 um2 of standard cells, 79.3 um2 of taps, 0.0 um2 of macros, core 15930.2 um2; cells 52.3% of the core minus macros
   Cells by kind: 24293 logic, 11012 scan flops, 1296 spares, 4963 placement buffers, 545 scan-enable buffers, 2103 clock buffers, 5745 hold buffers
   Spare stubs: 3744 of 3744 spare pins have a via onto M1
   worst slack max 6.8
   Loop, bounded paths: 261.7 ps to the clock at the slow corner, from u_config.record_length[7]$_SDFFE_PP0P_/QN to u_append.room[52]$_SDFFE_PP0P_/D
   Loop, paths from other registers: 105.8 ps to the clock at the slow corner, from u_append.seq_data_mask[0]$_SDFFE_PP0P_/QN to u_append.may_place$_SDFF_PP0_/D
   Loop, paths from inputs: 46.7 ps to the clock at the slow corner, from rst_n to u_append.room[91]$_SDFFE_PP0P_/D

Detailed routing ended with 0 violations and no antenna violation. A0 keeps the 250 ps reserve on the loop (261.7 ps), while the two paths that enter it from outside keep 105.8 and 46.7 ps. We ran no sign-off on A0 itself, so whether one delay buffer keeps the W data port registers inside the port skew window is still open.

Fixes to the ECO
----------------

- Placed gate of buffer 3. The script looked for an AND4 of T, ``receive[3]``, ``!stopped_q[3]`` and ``fits[3]`` and stopped, because this netlist has none: synthesis builds ``placed[3]`` as an AND2 of the takes gate of buffer 3 and ``fits[3]`` (``_36119_``), and the AO32 ``_40382_`` is the synthesized overflow term of buffers 0 and 3. The synthesized netlist of this run holds both gates as they stand in the routed one, so the r16 reading that repair merged the AND4 into the AO32 does not hold here. Where there is no AND4, the ECO now takes that AND2 and connects its fit input to the placing T. Where the placing T is set and buffer 3 takes, buffer 3 fits, so the AND2 then gives B0's ``placed[3]``, and the other placing load of the takes gate reads it as it read the AND4.
- Kept gates. The 24 kept gates are dont_touch in the routed database, and the database refuses to disconnect their pins, which stopped the ECO at its first edit (pin B2 of ``_40383_``, the overflow pulse's AO332). The ECO lifts the flag while it rewires a pin and puts it back.
- Cramped spare inputs. The nearest AOI21 spares, ``spare_17_4`` and ``spare_10_4``, have their B and A1 vias onto M1 on one M2 track 54 nm apart, joined by the A0 tie wire. Once B and A1 take different nets, the stub ends stand 26 nm apart, under the 31 nm end-to-end rule of M2. The scratch route left a short at ``spare_17_4``, extraction refused the layout, and the rule check found six end-of-line faults, two at ``spare_10_4`` and four at the NOR2 ``spare_17_2``, whose A via stood 54 nm from a tied input of its neighbour. A spare is now passed over where a rewired input's via stands nearer than the stub end gap (36 nm) to another pin's via on the same track, and the ECO report names each spare passed over. Of the packer's spares, 88 of 144 AOI21, 97 of 144 OAI21, 66 of 288 NAND2, 28 of 144 NOR2, 13 of 144 INV and none of the 144 SDFH are cramped in this way.

The ECO report of that run, before extraction stopped it:

::

   32 nets routed again, 109 vias onto M1 held with stubs, 5 stubs under the minimum length of M2, 8 pins reached on their own M2
   vias onto M1 of the touched nets: 109 in A0, 0 gone, 0 new
   wiring faults: 232
   router rule violations: 239

The seven rule violations beyond the 232 wiring faults were the six end-of-line faults and one short on M2, between ``_17752_`` (the stop term of buffer 2) and ``eco_b0_place_but_2_n`` at the B and A1 stubs of ``spare_17_4``. Extraction found the same two nets touching and kept no parasitics.

The ECO had written its database before extraction, so make would have taken the failed result as up to date. ``eco/eco.mk`` now removes it when the script fails. The ECO report also gives the worst paths into the loop from other registers and from inputs, as the final stage does, and times A0's two again in B0, with the placing flop counted as a loop register.

Results
-------

``make THREADS=4 b0-packer b0-packer-eq b0-packer-compare``, then sign-off from the patched copy, each group with its own ``--out``. From the ECO report:

::

   placed of buffer 3: _36119_ (AND2x2_ASAP7_75t_L)
   T: 4 loads take the placing T, 3 its complement, 1 read placed of buffer 3
   spare spare_18_4 (AOI21x1_ASAP7_75t_R) at 46.17 25.92 um, 8.5 um from the point it was sought at
     nearer spares passed over for cramped inputs: spare_17_4
   spare spare_17_3 (INVx1_ASAP7_75t_R) at 37.15 26.19 um, 8.1 um from the point it was sought at
   spare spare_18_1 (NAND2x1_ASAP7_75t_R) at 46.93 25.92 um, 4.6 um from the point it was sought at
   spare spare_11_4 (AOI21x1_ASAP7_75t_R) at 47.52 16.20 um, 11.7 um from the point it was sought at
     nearer spares passed over for cramped inputs: spare_17_4 spare_10_4
   spare spare_18_2 (NOR2x1_ASAP7_75t_R) at 46.60 25.92 um, 3.9 um from the point it was sought at
   spare spare_17_7 (SDFHx1_ASAP7_75t_R) at 38.93 25.92 um, 3.8 um from the point it was sought at
   spare spare_17_5 (OAI21x1_ASAP7_75t_R) at 39.10 26.46 um, 0.7 um from the point it was sought at
   33 nets routed again, 124 vias onto M1 held with stubs, 0 stubs under the minimum length of M2, 10 pins reached on their own M2
   vias onto M1 of the touched nets: 124 in A0, 0 gone, 0 new
   antenna violations: 0
   wiring faults: 265
   router rule violations: 265
   cells: 0 added, 0 removed, 0 moved, 0 changed master

Change 1 uses seven spares (two AOI21, one each of INV, NAND2, NOR2, OAI21 and SDFH) and rewires 13 input pins of existing gates: four loads of T to the placing T, three loads of its complement to the new inverter, four pins of the overflow pulse's AO332, the fit input of ``_36119_`` and the takes input of ``_35673_``, which now reads ``_36119_``. We counted them by comparing the A0 and B0 netlists. The 265 faults are 141 dead ends and 124 overlaps of one net with itself at the stubs, as in r15. The scratch route ended with 11 shorts on M2. Ten of them are a routed wire on an M2 pin of its own net (XOR2 inputs and flop D and SI pins), which the scratch session takes off the net because it reaches the pin by its stub, and one is a blockage around an unused stub, which is no metal. We read them from a second run of the scratch session on the same inputs, because the edit session's rule check writes over its report. Sign-off's ``routing`` check found nothing there.

::

   layers through M1: 19 compared, 0 differ
   PASS  frozen       7 of 7 items passed, 99 s
   PASS  electrical   13 of 13 items passed, 336 s
   FAIL  slack        29 of 30 items passed, 337 s
           fail setup/func/SS: -0.003838 ns (at least 0), u_append.stopped_q[0]$_SDFFE_PP0P_/QN to u_append.beat[47]$_SDFFE_PP0P_/D; 2 of 23935 endpoints miss, by 0.003927 ns in all
   PASS  routing      6 of 6 items passed, 303 s
   PASS  drc          3 of 3 items passed, 548 s
           note: the deck ran on 36 of the die's 176 windows; --seed draws others

The equivalence check of the ECO netlist with the patched RTL exited 0 in 16 s. To see it fail, we gave it a copy of the ECO netlist with the fit input of ``_36119_`` left on ``fits[3]`` as in A0, and it exited 1 after 214 s. The GDS comparison found 316,709 cells in both layouts with none added, removed, changed or moved.

Append loop
-----------

Slack from the ECO's report, on A0's parasitics and on those that the ECO extracts after its edits:

.. list-table::
   :header-rows: 1

   * - Path
     - A0
     - B0
   * - Append loop, worst
     - 261.7 ps
     - -11.2 ps (sign-off -3.8 ps), ``stopped_q[0]`` to ``beat[47]``
   * - ``seq_data_mask[0]`` to ``may_place`` (from other registers)
     - 105.8 ps
     - 106.1 ps
   * - ``rst_n`` to ``room[91]`` (from inputs)
     - 46.7 ps
     - 39.8 ps
   * - Hold at FF, worst
     - 10.1 ps
     - 10.1 ps (sign-off 10.3 ps)

The loop's worst slack falls by 272.9 ps, more than the 250 ps reserve that the Specification (section Stepping B0) keeps for it and more than the 150 to 200 ps that the Timing constraints document expects (section Crossings and resets). The four new gates on the worst path take 196.7 ps (46.7, 27.3, 62.8 and 59.9 ps), and the overflow term ``_40382_`` that feeds them now drives a wire to ``spare_11_4`` and takes 64.9 ps. The place gate, an AOI21x1 8.5 um from its loads, drives six pins with 6.7 fF at a slew of 108 ps. Both AOI21 spares come from groups 18 and 11, because the AOI21 of groups 17 and 10 beside the loop are cramped. The ``rst_n`` path loses 6.9 ps by load, and the other entering path keeps its slack. Neither has the 250 ps reserve in A0 or in B0.

We tried three other ways of seeking the spares in scratch copies of the script, none committed:

.. list-table::
   :header-rows: 1

   * - Trial
     - Spares that changed
     - Loop in B0
   * - Inverter sought beside the place gate as well
     - none (group 18's inverter is cramped)
     - -11.2 ps
   * - Fit gate sought beside the NAND2 as well
     - none
     - -11.2 ps
   * - Fit gate taken before the place gate
     - fit ``spare_18_4``, place ``spare_11_4``, NAND2 and NOR2 of group 11
     - -15.3 ps

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r15 (r12 A0)
     - r18 (rebuilt A0)
   * - Packer ECO
     - runs
     - runs, after stops on the missing AND4, the kept gates and a short at cramped spare inputs
   * - Vias onto M1 added or gone
     - none
     - none
   * - Stubs under the minimum length of M2
     - 1
     - 0
   * - Frozen check
     - pass
     - pass
   * - GDS through M1 against A0
     - not recorded
     - equal, 19 layers
   * - Equivalence with the patched RTL
     - exit 0
     - exit 0
   * - Append loop, A0 and B0, SS
     - 264.4 and 25.2 ps
     - 261.7 and -11.2 ps
   * - Sign-off ``slack``, B0 packer
     - not run
     - fail, -3.8 ps at SS
   * - Sign-off ``routing`` and ``drc``, B0 packer
     - pass, pass (36 of 160 windows)
     - pass, pass (36 of 176 windows)

Unchecked and open
------------------

- B0 misses setup at SS on the append loop: -11.2 ps in the ECO's report, -3.8 ps and 2 endpoints (``beat[47]``, ``beat[52]``) in sign-off's. Recovering it needs the A0 tie vias of neighbouring spare inputs on separate tracks or farther apart (a change to the A0 route stage and a rebuild), more reserve in A0 for the farther spares, or a spare choice driven by timing. None of these was tried.
- The ``drc`` deck ran on 36 of 176 windows in each of two draws, the first and ``--seed 2`` (``PASS  drc  3 of 3 items passed, 392 s``). Their windows cover group 18, the loop's gates and the placing flop (x 38.5 to 49.5 um, y 18.7 to 29.4 um) and, in the second draw, ``spare_11_4`` (y 9.0 to 19.8 um). The inverter ``spare_17_3`` and the ECO wires west of x 38.5 um lie in no drawn window.
- The whole B0 packer sign-off was not run.
- The changes to spare choice and to dont_touch in ``eco/b0/eco_procs.tcl`` apply to the top's ECO too, which was not run again, because the r16 top has no routed database.
- The A0 packer of this run had no sign-off run of its own.
