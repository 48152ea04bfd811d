r14: pin access for the metal-only B0 ECOs
==========================================

The trial ECOs of r09 and of the top changed M1 at 24 places in the packer and 12 in the top, and sign-off's frozen check failed ``layer/M1`` on them. The M1 mask itself was the same. Two things moved vias onto M1. Spare gate outputs had no via in A0, so the router added one. The router also replaces the pin vias of every net that it routes again, and moves some by a track.

We ran two probes of the frozen check on copies of the A0 packer's DEF. With ``spare_tie_net_19`` renamed, and with one via of that net moved to another net at the same place, both passed ``layer/M1``. The check compares shapes, not nets, so a pin may change nets as long as its via stays where it is.

Fix
---

- A0: ``flow/spare_stubs.tcl`` gives every spare gate output a net of its own (``spare_out_net_G_C``), a via onto M1 on an M2 track over an upright bar of the pin and a 38 nm stub of M2. The route stage lays the stubs ahead of detailed routing. After the routed repair it checks every signal pin of every spare cell for a via onto M1 inside the pin, or one of the cell's own under an M2 pin. The router drops a stub that it cannot route around, so dropped stubs are laid again at the next place on the pin and the router runs again, up to four times. Inputs get their vias from the routes of the tie nets.
- B0: ``route_eco`` in ``eco/b0/eco_procs.tcl`` keeps, for every pin of a touched net, each via onto M1 that A0 gave it, with a stub cut from the M2 of A0 around it. A stub reaches at most 45 nm past its vias and ends 36 nm short of the stub of another net on the same A0 wire. A scratch session (``eco/b0/route_held.tcl``) reads the edited DEF and turns every other net into special wiring, which the router neither moves nor replaces. Each stub becomes a pin of its net on M2 and the cell pin leaves the net, so that the router works from M2 up only. The routed wires are replayed onto the stubs in the edit session, which then compares the vias onto M1 of the touched nets with A0.
- The B0 configurations moved to ``signoff/xfb_packer_b0.toml`` and ``signoff/xfb_top_b0.toml``, with ``layers = ["V0", "M1"]``.

Results
-------

The A0 packer's route stage was run again from the r12 clock tree in a scratch folder:

::

   Spare stubs: 1015 outputs
   Spare stubs: 3630 of 3770 spare pins have a via onto M1
   Spare stubs: round 1 lays 140 stubs again
   ...
   Spare stubs: round 4 lays 39 stubs again
   Spare stubs: 3734 of 3770 spare pins have a via onto M1
   Error: route.tcl, 68 Spare stubs: no via onto M1 at 36 spare pins: spare_5_3/Y spare_5_4/Y ...

The stage stops there, so no A0 packer with stubs was written. The B0 ECO of the packer was then run on the A0 packer of r12, which has no stubs:

::

   25 nets routed again, 101 vias onto M1 held with stubs, 1 stubs under the minimum length of M2
   vias onto M1 of the touched nets: 101 in A0, 0 gone, 6 new
   antenna violations: 0
   wiring faults: 226
   router rule violations: 226
   cells: 0 added, 0 removed, 0 moved, 0 changed master

.. list-table::
   :header-rows: 1

   * - Figure, packer, SS
     - A0 (r12)
     - r09 trial
     - r14 ECO
   * - Vias onto M1 gone or added
     - none
     - 24
     - 6 added, all on spare outputs that A0 left without a stub
   * - Violations of the scratch route
     - none
     - none
     - none
   * - Append loop
     - 264.6 ps
     - 31.6 ps
     - 20.2 ps
   * - ``u_egress.aw_loaded`` to ``may_issue``
     - 101.9 ps
     - not measured
     - 101.9 ps
   * - ``rst_n`` to ``room[30]``
     - 23.0 ps
     - 21.6 ps
     - 18.2 ps
   * - Hold at FF, worst
     - 11.2 ps
     - 11.2 ps
     - 11.2 ps

The 6 new vias are those of the six spare outputs that the change drives. The frozen check of ``signoff/xfb_packer_b0.toml``, given this DEF in a scratch copy of the configuration, finds exactly these:

::

   FAIL  frozen       6 of 7 items passed, 150 s
           fail layer/M1: 6 changes: eco_b0_fit_0_1_3 (VIA12 new at 45.765 15.885), eco_b0_place (VIA12 new at 47.007 24.885), ... and 1 more

``ports``, ``pins``, ``outline``, ``placement``, ``base_layers`` and ``layer/V0`` pass. The 226 faults of the edit session's checks are 123 dead ends and 103 overlaps of one net with itself, where stubs end or a routed wire lies over a stub; the scratch route counted no violation, and no short or spacing fault is among them.

Unchecked and open
------------------

- The A0 packer's route stage stops with 36 spare outputs that the router keeps dropping, so the stub hooks in ``flow/route.tcl`` fail the packer's route until the stubs find a free place or a later round holds them.
- No B0 ECO ran on an A0 with stubs, so no frozen check of either level passed. Sign-off's ``drc`` check was not run on a B0 result.
- The top's stubs were not tried on a copy of its routed database, and the top's B0 ECO was not run with the new routing.
- The equivalence targets (``b0-packer-eq``, ``b0-top-eq``) were not run again. The edits are those of r09 and of the top's trial.
- The ``rst_n`` path into the loop loses 4.8 ps to change 1 (Timing constraints, section Crossings and resets), and neither entering path has the 250 ps reserve.
- The stubs were laid again as special wiring in r15, which replaces the rounds of this run and passes the frozen checks.
