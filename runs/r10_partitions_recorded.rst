r10: partitions rebuilt from a clean stage chain and recorded
=============================================================

Both partitions were rebuilt from floor plan to GDS, LEF and the three timing views with the current flow (``make final-xfb_slice final-xfb_packer``, 6 threads each), and each was run whole through the sign-off command with ``--record``, which wrote their rows of ``runs/signoff.csv``. The rebuild followed a change of the layout scripts that does not touch the partitions (the top's clock layers, its route gate and its scan enable setting). A second rebuild after further such changes gave the same ``final.def`` and ``final.v``, byte for byte, for both levels, so the flow repeats exactly at a fixed thread count.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Packer
   * - Verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 26 checks
   * - Sign-off setup slack, SS
     - +38.4 ps
     - +19.1 ps
   * - Sign-off hold slack, FF
     - +19.7 ps
     - +10.8 ps
   * - Clock skew, latency at SS
     - 25.5 ps, 321 ps
     - 30.6 ps, 400 ps
   * - Static IR drop
     - 0.27% (limit 1.0%)
     - 0.10% (limit 1.0%)
   * - Router violations, DRC
     - 0, 0 (16,990 markers of rules that stock blocks break too)
     - 0, 0 (18,013 such markers)
   * - Placed cells, standard-cell area
     - 14,707, 2,265 um2
     - 50,244, 8,383 um2
   * - Power at TT, full-load workload
     - 32.4 mW (29.9 mW of it the SRAMs' stated power)
     - 5.3 mW (no SRAMs)

Lines from the slice's run::

    PASS  slack        36 of 36 items passed, 467 s
            note: paths that touch fakeram7_256x32, fakeram7_64x256, fakeram_256x64 are estimates: the timing views are typical only
    PASS  gatesim      24 of 24 items passed, 1886 s
    SIGNOFF PASS xfb_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

and from the packer's::

    figures: ... setup_slack_ns=0.019134 hold_slack_ns=0.010832 timed_endpoints=49128 exceptions=3 excepted_endpoints=1173 max_delays_ns=0.638
    SIGNOFF PASS xfb_packer: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The own checks on these databases: scan flush and SLVT share pass on both. The spare check passes on the packer. On the slice it passes count, clocks and chains, and misses spread in one region of its grid (r1c2, 0.45 of its share, listed in ``signoff/pending``). The spare check now asks that every spare flop hangs on its clock's tree. The tree builder gives spare flops that stand apart from other registers leaf buffers of their own (27 of 39 in the slice, 95 of 145 in the packer), and those leaves are part of the A0 tree.

Still open: the append loop's two paths from outside the loop keep less than 250 ps (101.9 ps from the egress, 23.0 ps from ``rst_n``). Change 1 does not lengthen them, as the constraints document explains.
