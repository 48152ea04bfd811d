r20: the first hand-off build
=============================

We built every level from an empty build folder on this machine at four threads, to try ``make handoff`` for both steppings. The partitions and the B0 packer were built from commit d86b997, whose partition sources the later commits of this run leave as they were. The top's layout started from the same commit. The top did not reach its final stage, so the target was run to its end on a stand-in top, and the real target was seen to stop at the top's ECO stage.

Partitions
----------

``make -j2 THREADS=4 layout-xfb_slice layout-xfb_packer`` took 2 minutes 7 seconds, and ``make THREADS=4 b0-packer b0-packer-views`` 42 seconds. Both partitions came out as in r19: the slice at +42.0 ps of setup at SS with 13,859 cells, the packer at +11.7 ps with 49,263 cells (the flow's final reports).

Top
---

``make THREADS=4 layout-xfb_top`` ran for 30 minutes and stopped in the ECO stage. Synthesis gave 16,713 cells. Global routing left 98 gcells over capacity, within the 200 let through. The first detailed route went from 16,744 violations to 262 in six iterations, and the repair on extracted wires ended at 191. Its lines::

    [INFO RCX-0910] Routed: setup slack -194.481, total -8671.427, hold slack -59.418, pins at or over limits 12011.
    [INFO RCX-0911] Round 8 kept: setup slack -209.675, total -10791.787, hold slack -4.534, pins at or over limits 6154.
    [INFO DRT-0199]   Number of violations = 191.

The ECO stage extracts the routed top before it changes it, and extraction refused the layout::

    [WARNING RCX-0572] Net scan_en_tree_net_0_8 touches metal of another net.
    [ERROR RCX-0577] 20 faults of the layout; no parasitics are kept.

The outline is 392.256 x 261.360 um (102,520 um2), with the 45 um strip. The abstract written from this route has the pins on the sides and layers that the Integration notes give, and ``VDD`` and ``VSS`` as 48 straps each on M9.

Stand-in top
------------

To run the target to its end, we wrote a stand-in top in a second build folder that links to this build's partitions and top stages. A script of ours, not committed, read the routed top and wrote what the final stage writes (database, DEF, netlist, abstract and SPEF), but took no ECO stage and extracted with ``-allow_connection_faults``. The B0 top ECO on the stand-in stopped at the same extraction, and a copy of the ECO scripts whose extraction allowed the faults gave a stand-in B0 top. ``make -o`` kept the stand-in databases and the stamp of ``constraints/xfb_top.sdc`` from being remade. The top's layout was made before that file learned to leave its drivers out for timing views, a branch that no layout stage takes.

.. list-table::
   :header-rows: 1

   * - Command, on the stand-in
     - Result
     - Time
   * - ``make handoff-a0``
     - 13 files in the folder, both SDCs passed their check (5 of 5 items each)
     - 7 min 40 s
   * - ``make handoff-b0``
     - 13 files in the folder, both SDCs passed their check (5 of 5 items each)
     - 6 min 14 s

The B0 abstract written from the ECO database equals A0's byte for byte. In both modes the B0 SDC takes another ``pclk`` register as the reference pin than A0's (``u_apb_regs.base_low[33]`` against ``base_low[12]``), and is otherwise the same.

On this build's own top, ``make -o build/stamps/constraints/xfb_top.sdc.sha handoff-a0`` stopped after 7 seconds with the ECO stage's RCX-0577 and exit 2, and no hand-off folder was written.

SDC check on damaged copies
---------------------------

The check was run on damaged copies of the stand-in's ``xfb_top_func.sdc`` (``make check-handoff-cases``, 10 minutes 31 seconds, 7 of 7 cases as expected):

.. list-table::
   :header-rows: 1

   * - Case
     - Item and result
   * - delivered, unchanged
     - same constraints passed, 3,467 lines and none differ
   * - ``sw_valid`` renamed
     - read failed, ``Warning 366: ... port 'sw_valid_old' not found``
   * - a 400 ps budget raised to 410 ps
     - same constraints failed, 2 lines differ
   * - a helper file sourced
     - stand alone failed, ``line 1 command source``
   * - a budget held in a variable
     - stand alone failed, ``line 1 command set, line 185 a variable``
   * - the file cut in half
     - read could not be measured, ``Error 341: ... incomplete command at end of file``
   * - the functional file checked as shift
     - same constraints failed, 4,199 lines differ

Not done
--------

- No deliverable top exists for either stepping. The stand-in's files are not a hand-off, since the top has router violations and shorts.
- The delivered views were not compared with sign-off's timing, and the GDS was not run through DRC or LVS.
- The target does not run in CI, which builds no routed top.
