r08: partitions rebuilt on the current flow
===========================================

Both partitions were rebuilt from detailed placement to GDS, LEF and the three timing views after the scan-enable and spare changes of r06 and r07 (``make final-xfb_slice final-xfb_packer``, 8 threads), and run whole through the sign-off command again. Every check passed on both levels except ``record``, since ``runs/signoff.csv`` has no row yet for either.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Packer
   * - Sign-off setup / hold slack
     - +38.4 / +19.7 ps
     - +19.1 / +10.8 ps
   * - Flow's setup WNS at SS, hold WNS at SS / FF
     - +34.1 ps, +60.4 / +21.0 ps
     - +14.6 ps, +28.3 / +11.2 ps
   * - Tree skew as built, register clock arrival at SS
     - 15.9 ps, 331 to 358 ps
     - 22.2 ps, 414 to 449 ps
   * - Global route overflow, detailed route violations
     - 0, 0
     - 0, 0
   * - Cells without taps and fill, clock and hold buffers
     - 14,707, 440 and 2,672
     - 50,244, 1,957 and 6,488
   * - Spares
     - 2.12% of instances
     - 2.31% of instances

The project's scan flush and SLVT checks pass on both final netlists.

What is still open:

- The append loop keeps 264.6 ps on the paths that its bound covers, but two paths into its registers start outside the bound and keep less: ``u_egress.aw_loaded`` to ``may_issue`` 101.9 ps, and the ``rst_n`` input to ``room`` 23.0 ps. The bound must be widened to the egress's stall path; the reset input's path needs a decision, since its 250 ps input budget and hold buffers leave no room for a 250 ps reserve.
- The spare check fails two items: 27 of 39 spare flops in the slice and 95 of 145 in the packer hang on leaves that drive only clock gates (the only leaves without an inferred gate), and one region of the slice holds 0.45 of its share of spares.
- With the spares on root leaves, the packer's clock latency rose by about 65 ps, which tightens the raw-ready paths to the AW and W clock-gate enables. They met after repair.
- No record row, no flat timing across the hierarchy, no trial B0 ECO on the routed packer.
