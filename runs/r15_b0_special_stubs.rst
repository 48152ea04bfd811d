r15: spare stubs as special wiring
==================================

In r14 the route stage laid each spare output's via onto M1 and its M2 stub as an ordinary wire. The router moves or drops an ordinary wire of a net with one pin when other nets need the room, so 36 of the packer's 1,015 stubs were still missing after four rounds of laying them again, and the stage stopped. The frozen check compares shapes and not nets, so a stub only has to stand in A0 where the B0 ECO will use it, on whatever net.

Fix
---

- ``flow/spare_stubs.tcl`` lays every stub as special wiring of the spare output's own net (``spare_out_net_G_C``). The router neither moves nor replaces special wiring and routes around it, so every stub survives and the rounds of r14 are gone.
- The router counts no fault against fixed wire of a net with one pin. The first packer route with special stubs therefore reported 0 violations, while sign-off's ``routing`` check on the B0 packer found 102 faults at the stubs (69 ``Lef58EolKeepOut``, 19 ``Lef58SpacingEndOfLine`` and 14 ``Corner Spacing``, all on M2, each between a stub and a wire of another net). The stage now blocks M2 around each stub while it routes: 42 nm beyond each end on its own track, starting 32 nm off the end (the end-to-end rule asks 31 nm), and the tracks above and below over the same length. The blockages are removed after the routed repair, before the stage writes, so they reach neither the DEF nor the GDS.
- Stubs are placed so that these blockages stay clear of each other (80 nm between stubs on the same or the next track), of the cells' M2 obstructions and of the cells' M2 pins. Among the places on an upright bar of the output, the one whose blockages cover the fewest pin bars of its neighbours wins, and the stub runs from the via towards the middle of its own cell where it can. XOR2x1 has its inputs on M2, and its stub lies between them.
- The B0 ECO (``eco/b0/eco_procs.tcl``) reads the A0 stubs from special wiring, and the spare outputs that it uses keep them as ordinary wire of their new nets. A pin of a touched net that had no via onto M1 in A0 but has M2 of its own (the XOR2x1 inputs on the tie nets) is now reached on that M2 in the scratch route. Left to the router, it got a new via onto M1, which was the last M1 change. The scratch route blocks M2 around the unused stubs in the same way (``eco/b0/route_held.tcl``).
- The top's A0 database predates the stubs, so ``eco/b0/a0_stubs.tcl`` (``make b0-top-a0-stubs``) sources the same stub script on a copy of the routed top and routes again in detail. This is a trial step only: the rebuilt top gets its stubs in its own route stage.

Results
-------

The packer's A0 route and final stages were run again from the r12 clock tree at 4 threads. r12 was routed at 8, so its netlist after repair differs slightly.

::

   Spare stubs: 1015 outputs
   (detailed routing: 0 violations)
   Spare stubs: 3770 of 3770 spare pins have a via onto M1
   Antenna violations: 0

The routed repair's own route also ended with 0 violations, and the route report (``6_route.drc.rpt``) is empty. The router did not count 629 faults that it files under cells and blockages. They were not looked at one by one; sign-off's ``routing`` check on the B0 packer, which keeps this A0 wiring but for the touched nets, passes.

The top's routed r12 database took its 1,064 stubs in 96 s of wall time. The router moved the wires that the stubs and their blockages met, and ended with 0 violations, 3952 of 3952 spare pins with a via onto M1 and no antenna violation. It reported one loop, which it does not count.

The B0 ECOs then ran on these databases:

::

   packer: 31 nets routed again, 105 vias onto M1 held with stubs, 1 stubs under the minimum length of M2, 11 pins reached on their own M2
   packer: vias onto M1 of the touched nets: 105 in A0, 0 gone, 0 new
   top:    27 nets routed again, 94 vias onto M1 held with stubs, 5 stubs under the minimum length of M2, 3 pins reached on their own M2
   top:    vias onto M1 of the touched nets: 94 in A0, 0 gone, 0 new

Sign-off on the B0 results:

::

   packer  PASS  frozen       7 of 7 items passed, 234 s
   packer  PASS  routing      6 of 6 items passed, 678 s
   packer  PASS  drc          3 of 3 items passed, 1265 s
           note: the deck ran on 36 of the die's 160 windows; --seed draws others
   top     PASS  frozen       7 of 7 items passed, 440 s

Both B0 netlists are equivalent to the patched RTL (``make b0-packer-eq``, the equivalence checker exits 0 in 51 s, and ``make b0-top-eq`` with ``B0_TOP_START`` on the stubbed copy, exit 0 in 17 s). The top's frozen check ran from a scratch copy of ``signoff/xfb_top_b0.toml`` whose ``[frozen]`` start is the stubbed copy's DEF, because the committed configuration names the A0 top, which has no stubs yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - r15
   * - Packer route stage
     - stopped, 36 outputs without a stub
     - passes, 0 violations, antenna clean
   * - Vias onto M1 added or gone, packer ECO
     - 6 added
     - none
   * - Vias onto M1 added or gone, top ECO
     - not run
     - none
   * - Frozen check, packer and top
     - fail (6 changes on ``layer/M1``), not run
     - pass, pass
   * - Sign-off ``routing`` and ``drc``, B0 packer
     - not run
     - pass, pass (36 of 160 windows)
   * - Append loop after change 1, SS
     - 20.2 ps
     - 25.2 ps
   * - ``rst_n`` to ``room[30]``, A0 and B0, SS
     - 23.0 and 18.2 ps
     - 21.1 and 16.1 ps
   * - Hold at FF, worst, B0 packer
     - 11.2 ps
     - 11.2 ps

Both timing columns are the ECO's reports with extracted parasitics; r15's A0 is the 4-thread route, so its own slack differs from r12's.

Dead ends and overlaps
----------------------

The B0 packer's edit session reports 246 wiring faults (the router's check of the metal for opens and dead ends) and the same count from the router's rule check on the wires as they stand. They are dead ends of stub M2 past the point where the routed wire joins it, and places where the routed wire lies on a stub of its own net. Both come from the way the scratch route's wires are replayed onto the stubs as separate paths of one net. Sign-off's ``routing`` check passes on this result, so it sees none of them. Each overlap is metal of one net on itself, and each dead end is M2 of its own net that ends without a further joint, so neither is a short or a spacing fault. One packer stub was cut shorter than the minimum length of M2, where vias of two nets share one A0 wire, and only ``drc`` judges its area (see below). We have not cleaned the faults up.

Unchecked and open
------------------

- Sign-off's ``drc`` on the B0 packer ran its deck on 36 of the die's 160 windows, so it did not see every stub, nor surely the ECO's wires and the short stub. No other seed was drawn.
- No ``drc`` or ``routing`` check ran on the top's B0 result. Its ECO cut 5 stubs shorter than the minimum length of M2 out of A0 wires, where vias of two nets share one A0 wire, and only ``drc`` would judge them.
- The top trial puts the stubs on a routed database. The top's ECO stage (``flow/eco.tcl``) runs after the route stage without the stubs' blockages, so a net that it routes again can meet a stub in a way that the router does not count.
- The scratch route of the packer's ECO ended with 15 faults against the blockages of unused stubs, where the rerouted tie nets must pass close to them. Sign-off's ``routing`` check found nothing there after the blockages were gone.
- ``u_egress.aw_loaded`` to ``may_issue`` was not timed again, and neither entering path has the 250 ps reserve.
