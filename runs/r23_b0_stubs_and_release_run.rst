r23: the B0 stubs in extraction, the slice in the B0 copy, and make signoff from a clean checkout
=================================================================================================

r22 left the B0 top failing sign-off's parasitics check on one net and its levels check on the slice's report, and ``make signoff`` had never run from a clean checkout. This run traced the first, changed how the B0 ECO draws its stubs (a91081a), signed the slice off again in the B0 copy (b7e8b89), and ran ``make signoff`` on b7e8b89 from a clean checkout with an empty build folder.

The island of net _13143_
-------------------------

In r22 sign-off's extraction of the B0 top wrote net ``_13143_`` with two of its nine pins, ``_24690_/C`` and ``_24515_/B``, on a resistor network of their own. Both pins keep their A0 vias onto M1 under one M2 stub of A0 (x 365.494 to 365.828 um at y 25.227 um). The ECO drew that stub once for each of the two vias, and the router, which sees the stub as one pin, came down on it with a V2 at x 365.733 and ran M2 along it to its west end. The net's wire in the DEF that sign-off reads::

      NEW M1 ( 365499 25227 ) VIA12
      NEW M2 ( 365494 25227 ) ( 365828 * )
      NEW M1 ( 365823 25227 ) VIA12
      NEW M2 ( 365494 25227 ) ( 365828 * )
      ...
      NEW M2 ( 365733 25227 ) VIA23
      NEW M2 ( 365733 25227 ) ( 365494 * )
      NEW M2 ( 365733 25227 ) RECT ( 0 -9 104 9 )

The DEF that sign-off had exported was edited on this net alone and extracted again in OpenROAD with the same rules and via resistances (about 35 s each). The pins formed one network only once no two M2 segments of the net overlapped on the stub's track:

.. list-table::
   :header-rows: 1

   * - Edit
     - Networks of the net's pins
   * - none (sign-off's DEF)
     - 2 (2 pins and 7 pins)
   * - A: the second copy of the stub taken out
     - 2
   * - B: A, and the stub split at its two vias
     - 2
   * - C: B, and the routed M2 ended at the nearer via
     - 2
   * - D: the routed patch taken out
     - 2
   * - E: the stub split at its vias and at the routed via, the routed M2 along it taken out
     - 1
   * - F: E with the routed patch
     - 1

The ECO's replay (``eco/b0/eco_procs.tcl``) now draws each routed net again from its stubs and the session's wires: each stub once, as a chain of M2 segments that ends at every via onto it (its own vias onto M1 and the router's vias onto M2), and every routed M2 segment on the stub's track that overlaps it is taken into the chain, which grows to cover it. The shapes stay the same; only their segments change. ``make THREADS=6 b0-top b0-top-compare`` then took 104 routed segments into stubs on the top and 114 on the packer::

    B0 ECO: 27 nets routed again, 105 vias onto M1 held with stubs, 0 stubs under the minimum length of M2, 8 pins reached on their own M2
    B0 ECO: 104 routed M2 segments on stub tracks taken into the stubs

Both ECOs stay equivalent to the patched RTL and equal to A0 through M1 (20 layers compared, none differs). ``signoff run ... --only parasitics`` from the B0 copy passed at SS, TT and FF on both, and for the top failed only because its three pending rows had nothing left under them; the rows were removed.

The slice in the B0 copy
------------------------

The slice is tested where it stands, in the top's bench, so its sign-off report counts the packer's and the top's RTL and the bench among its inputs, and B0 patches them. ``signoff/xfb_slice_b0.toml`` includes the slice's configuration and is run whole in the B0 copy on A0's slice layout; the B0 top's levels check reads its report (``[[macro]] report``). The B0 copy now links ``runs/``, so that a B0 run's record check reads the project's table and ``--record`` writes into it. ``make b0-signoff-xfb_slice SIGNOFF_RECORD=--record`` on b7e8b89 (in the working build)::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS xfb_slice_b0: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The case runners
----------------

The damaged-input runners in ``tests/cases/`` shared their set-up, their miss count and their judgement of a check's log, copied into each. These now stand in ``tests/cases/lib.sh``. Each runner was run again on the working build: floor plan 21 of 21, scan 8 of 8, four-state reset 3 of 3, SLVT 3 of 3, spares 6 of 6, power 25 of 25, hand-off SDC 7 of 7 and flat timing 10 of 10 cases as expected. With the SLVT runner's damaged case told to expect a pass, the runner reported ``MISS slice_slvt_gates (xfb_slice): no 'PASS slvt share' line`` and exited 1.

Flat skew, read by scope
------------------------

The own flat skew check on r22 b (162.8 ps at SS) prints the clock's late arrival by scope; the top's registers were also read alone (the top's database with its own parasitics and the partitions' views, 5,530 clock pins of both clocks):

.. list-table::
   :header-rows: 1

   * - Scope
     - Clock pin of the partition
     - Registers, min / mean / max
   * - top
     -
     - 727.6 / 769.4 / 872.3 ps
   * - u_slice0
     - 497.9 ps (2 delay cells)
     - 805.2 / 820.8 / 848.0 ps
   * - u_slice1
     - 519.3 ps (3 delay cells)
     - 826.4 / 842.0 / 869.2 ps
   * - u_slice2
     - 423.7 ps
     - 731.1 / 746.7 / 774.0 ps
   * - u_slice3
     - 404.0 ps
     - 709.6 / 725.2 / 752.4 ps
   * - u_packer
     - 394.8 ps (3 delay cells)
     - 787.9 / 807.8 / 853.2 ps

Three causes add up. The north slices' clocks come about 95 ps after the south slices', because the ECO stage put delay cells ahead of them while the worst setup slack through their pins rose from -147.8 and -198.7 ps to -72.1 and -94.3 ps; each slice spreads its own registers over about 43 ps; and 24 spare flops of the top's spare group 7 at the strip's east end come at 860 to 872 ps, some 50 ps after the top's other registers (most of which lie between 720 and 800 ps). Taking the north slices' delay cells out would bring their registers near the south slices' but give back the setup that they bought, so no change was made here; the figure stays pending with this reading.

make signoff from a clean checkout
----------------------------------

``make signoff SIGNOFF_RECORD=--record LAYOUT_THREADS=8`` ran on b7e8b89 in a fresh worktree whose build folder was an empty cache folder, from 20:56. It built every level to GDS, the two B0 ECOs and the B0 synthesis, and ran the sign-off command whole on each configuration in turn. Every level's final DEF came out identical to the working build's, which the whole runs of r22 b and of this run read (SHA-256 slice ``10a1574a...``, packer ``96d65944...``, top ``bcc20751...``), so the A0 figures of r22 b stand for a clean build. Its steps:

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
   * - layout-xfb_slice, layout-xfb_packer, layout-xfb_top
     - pass (GDS at 20:56, 20:58 and 21:39)
   * - b0-packer, b0-synth-xfb_packer, b0-top
     - pass (both ECOs equivalent to the patched RTL)
   * - signoff-xfb_slice
     - ``SIGNOFF PASS xfb_slice: 28 passed``
   * - signoff-xfb_packer
     - ``SIGNOFF PASS xfb_packer: 27 passed``
   * - signoff-xfb_top
     - ``SIGNOFF OPEN xfb_top (not signed off): 27 passed; open: electrical, goals``
   * - b0-signoff-xfb_slice
     - ``SIGNOFF PASS xfb_slice_b0: 27 passed``
   * - b0-signoff-xfb_packer
     - ``SIGNOFF PASS xfb_packer_b0: 27 passed``
   * - b0-signoff-xfb_top, check-own, check-floorplan, check-flat-timing, check-flat-skew, check-power
     - not run to their end: the run was stopped at 00:45, when the B0 top's sign-off had passed its frozen check, so that this work could land in time

The top's whole run is now ``OPEN``, not ``FAIL``: everything that fails stands on the pending list (slew at SS, TT and FF in both modes, and the die area), and no pending row is left without a failure under it. Its figures equal r22 b's (setup +5.1 ps, hold +3.8 ps, slew 11 pins at SS, worst 354.2 ps). The run's ``--record`` rows for the three A0 levels equal those already in ``runs/signoff.csv``, and those of the slice and the packer in the B0 copy equal the working build's.

The steps that the run did not reach were run in the working build on the same layouts. The B0 top's whole run (``make b0-signoff-xfb_top SIGNOFF_RECORD=--record``, b7e8b89)::

    PASS  parasitics   3 of 3 items passed, 665 s
    OPEN  electrical   7 of 13 items passed, 665 s
    PASS  slack        36 of 36 items passed, 666 s
    PASS  frozen       7 of 7 items passed, 252 s
    PASS  drc          3 of 3 items passed, 3302 s
    FAIL  levels       2 of 3 items passed, 0 s
            fail pending/xfb_slice: nothing fails under the pending row xfb_top_b0:levels:xfb_slice: remove the row
    SIGNOFF FAIL xfb_top_b0 (not signed off): 26 passed; failed: levels; open: electrical, goals

The levels check now reads the slice's B0 report and passes; only the pending row kept it failing. The row was removed, and ``signoff run signoff/xfb_top_b0.toml --only levels`` from the B0 copy then passed (2 of 2). Setup (+5.1 ps) and hold (+3.8 ps) in B0 equal A0's. The B0 packer's whole run in the working build (``--record``) gave ``SIGNOFF PASS xfb_packer_b0: 27 passed`` as well. The slice and the packer also passed with ``--release`` in the working build (``SIGNOFF PASS xfb_slice: 29 passed``, ``SIGNOFF PASS xfb_packer: 28 passed``, the record check comparing their figures with the table). The own checks were not run again: they read the same final DEFs as in r22 b, whose results stand.

What stays open: the top's slew and die area (A0 and B0), the own checks' flat skew, flat setup on one scan input, early partition inputs and the packer's spare spread, and a whole ``make signoff`` that reaches its end in one run. No configuration of the top signs off, so release 1.0 is not declared.
