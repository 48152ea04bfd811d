r28: the packer's three early inputs padded at the top
=====================================================

On r27's top the flat timing check found three packer inputs, ``cmd_restart``, ``cmd_stop`` and ``res_valid``, reaching the packer's first cells 12.9 to 14.2 ps after its mean clock arrival at FF, against the 25 ps minimum input delay that the packer was built to (Timing constraints, Minimum input delays). r26 met every budget. The top's hold repair times the packer through its timing views, which hold the packer's inner hold checks but not that budget, so it saw 44.9 to 65.7 ps of hold slack at these pins and left them alone. Flat hold was met, so the packer's own sign-off held, but with less margin on these pins than its budget promises.

Change
------

The ECO stage's hold delay step now also puts two BUFx2 ahead of each of the three packer pins (f6f6923). At SS these pins had 206.6 to 264.6 ps of setup slack, of which the cells take about 50 ps. The stage runs on r27's routed database, so everything before it is r27's.

.. list-table::
   :header-rows: 1

   * - Trial
     - ECO stage
     - Flow after the ECO stage
     - Sign-off (``--only slack,electrical,clocks``)
   * - f
     - r27's, with the delay cells
     - -19.1 ps
     - setup -20.2 ps on 19 endpoints; electrical fails on one pin, ``_24860_/B3`` at 321.3 ps against 320 ps
   * - g
     - f, with slow edges sought within 40 ps of the limit, up from 30 (0397569)
     - -19.4 ps
     - setup -20.3 ps on 22 endpoints; electrical passes, worst slew 316.4 ps

In trial f the ECO route took a net of slice 0's result data (a BUFx5 driving an AO331 104 um away) round through the strip on M7. The flow's extraction read 286.0 ps at the load, so the 30 ps band of the slow-edge step did not reach it, and sign-off read 321.3 ps. Both read the same parasitics (45.5 fF and about 4.1 kOhm on the net), so the gap lies in the delay calculation. A 40 ps band mends it.

Repeatability
-------------

Trial f was also built from the floor plan in a second build folder at eight threads. Its ECO and final DEFs and its final netlist were byte-identical to the restart from r27's routed database. The project's build then ran the top from the floor plan with trial g's settings, and its ECO DEF, final DEF, SPEF and GDS are byte-identical to trial g's. The whole sign-off run of the top was made on trial g's build folder from a worktree at 0397569, whose files the project's build used.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run
     - Verdict
     - Figures
   * - ``xfb_top``
     - whole, ``--record``
     - ``SIGNOFF OPEN``, 27 passed, open on slack and mutants
     - setup -20.3 ps on 22 of 13,053 endpoints at SS in functional mode, hold +11.2 ps, worst slew 316.4 ps, IR 0.75% (VDD) and 1.27% (VSS), DRC, LVS, levels and goals pass; mutants 25 of 30 (r27's draw)
   * - ``xfb_top_b0``
     - whole, ``--record``, from the B0 copy
     - ``SIGNOFF OPEN``, 27 passed, open on slack and mutants
     - setup -19.8 ps on 22 of 13,054 endpoints, hold +11.2 ps, worst slew 316.4 ps, frozen 7 of 7, equiv, DRC and LVS pass; mutants 25 of 30 with A0's survivors

The setup misses at sign-off are ``scan_in[6]`` and ``scan_in[5]`` into slice 1 (-20.3 ps), the AXI inputs into the packer (``axi_wready``, ``axi_awready``, ``axi_bresp``, ``axi_bvalid``; -18.0 to -7.1 ps) and the ``res_valid`` outputs of slices 0 and 1 into the pair registers (down to -11.2 ps). The port write-data register of bit 115, which r27 missed, now meets.

::

   slack  setup/func/SS  -0.020295 ns  u_slice1/scan_in[2]   scan_in[6]
   slack  setup/func/SS  -0.018022 ns  u_packer/axi_wready   axi_wready
   slack  setup/func/SS  -0.011228 ns  u_select.pair_data[41]$_DFFE_PP_/D   u_slice0/res_valid
   slew   func/SS        0 pins over; worst rebuffer2395/A 0.3164 ns (at most 0.32)

Stepping B0
-----------

The B0 top ECO ran again on the new A0 database. It is equivalent to the patched RTL, and its GDS equals A0's through M1 (20 layers compared, 0 differ).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - r27
     - r28
   * - Flat input budgets, FF, both modes
     - 3 of 2,218 early (-12.1 ps at ``cmd_restart``)
     - pass; ``cmd_restart``, ``cmd_stop`` and ``res_valid`` at 43.1, 45.4 and 50.6 ps against 25 ps
   * - Flat setup, SS, functional mode
     - -30.9 ps on 16 ends
     - -6.3 ps on 14 ends, all across the partition boundaries (slices' ``res_valid`` into the pair registers, ``scan_in[6]``)
   * - Flat hold, FF
     - +13.0 ps (functional), +11.0 ps (shift)
     - +13.0 ps, +11.0 ps
   * - Flat skew
     - 78.1 ps at SS, 58.9 ps at FF
     - 77.8 ps at SS, 58.8 ps at FF
   * - Scan flush, four-state reset, SLVT, spares
     - pass
     - pass (SLVT 0.0%, 0.2%, 0.0%; spares 2.19%, 2.39%, 4.00%)
   * - Idle power
     - 14.17%
     - 14.17% (idle 3.28 mW of full 23.14 mW at TT)

``make handoff`` wrote 13 files for each stepping from r28's top, and both SDCs of each pass their check.

Not done
--------

- The top's setup at SS in functional mode and its mutant draw are still open, so neither top configuration is signed off and release 1.0 is not declared.
- ``make signoff`` from an empty build folder was not run on r28.
