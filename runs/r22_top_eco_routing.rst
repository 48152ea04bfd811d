r22: the top's ECO stage, the spare stubs and the long way round
=================================================================

The whole sign-off run of r21 failed on the top's routing, setup and slew. This run changed the ECO stage three times, built each version with ``make THREADS=8 layout-xfb_top`` from the route stage of r21 (rebuilt, with the same result) and ran the sign-off command whole with ``--record`` on it. Setup now passes at sign-off, and routing passes with no pending row. Slew is still over the limit on 11 pins at SS.

The ECO stage of r22 b was run by the committed script at 8 threads on a copy of the route stage's database, and its outputs were taken into the build folder, where make then ran the final stage and the GDS. The same script on the same database at the same thread count gives the same result: r22 a's ECO stage ran both ways and the two logs match to the figure.

Spare stubs kept clear
----------------------

r21's 46 M2 faults (3 corner spacing, 33 end-of-line keep-out, 10 end-of-line spacing) all lay between a net and a spare's output stub. The route stage blocks M2 round each stub while it routes, because the router counts no fault against the fixed wire of a net with one pin, and takes the blocks out before it writes. The ECO stage routed again without them. The blocks are now laid by one script for both stages, and the ECO stage lays them round the 1,169 output stubs (and V1 off the bars of 501 tied inputs with M2 of their own) before its detailed route and its routed repair. In r22 a the routing check found none of the 46, and its pending rows failed only because nothing failed under them.

Slow edges sized in place
-------------------------

In r21 a resized driver was legalized, 17 cells moved by up to 11.3 um among the fixed ones, and the route did not converge. The ECO stage now sizes up a buffer that drives a net over the slew limit only where its row has room, and moves nothing else. Of the 12 pins over the limit at the start of r22 a's ECO stage, one driver had room (``rebuffer10568``, ``BUFx4f`` to ``BUFx8``, for ``_25409_/B3``, r21's worst pin at 482.6 ps). Eight others had no free site beside them, and three were driven by a flop or a clock buffer. The step stays, since it costs nothing where it cannot act.

The long way round
------------------

In r22 a the flow's setup fell to -37.3 ps (TNS -261.1 ps) against r21's -32.7 ps, and sign-off read -27.1 ps on 11 ends. The late paths ran over nets far longer than their pins' span. Over the south slices the top has M7 alone, and where it is full the router takes a net round: the scan input of slice 0 (``net8341``) ran 253 um between pins 110 um apart, and ``net10653`` (behind r22 a's worst slew, ``_25511_/B3``) 375 um between pins 104 um apart. In r22 b the ECO stage takes the nets on paths that miss setup and the nets over the slew limit, and where a net runs more than 1.5 times its pins' span (and that span is over 20 um), it asks for a length of at most 1.2 times the span plus 10 um (``set_net_routing -max_length``, which also routes those nets first) and routes it again. Eight nets were held::

    Long way round: net8341 252.7 um between pins 110.4 um apart, held to 142.5 um
    Long way round: net40127 254.5 um between pins 113.2 um apart, held to 145.9 um
    Long way round: net10113 292.9 um between pins 104.5 um apart, held to 135.4 um
    Long way round: net10653 375.1 um between pins 104.3 um apart, held to 135.1 um

The routed repair then started from -25.9 ps instead of -53.1 ps, and the flow's final setup came to -13.8 ps (TNS -27.4 ps), all of it on scan inputs of the slices, which sign-off reads differently (it met them).

A second pass (trial c, not adopted)
------------------------------------

After r22 b the flow still read 30 pins over the slew limit, most on nets that the ECO stage had not held, because the routed repair and the second route changed them. Trial c ran the same ECO stage on a copy of the route stage's database with one more step after the routed repair: on extracted wires, the nets over the slew limit that ran more than 1.5 times their span were held in the same way and routed again. Up to that step its log matched r22 b's to the figure. It held 20 nets (``net48736`` 286.8 um between pins 114.4 um apart, ``net48783`` 331.4 um between pins 112.7 um apart, behind r22 b's two worst pins), and the detailed route that followed ended with 20 opens on M1. The final stage's extraction then refused the layout::

    [WARNING RCX-0570] Net net48736 is open: its metal does not reach all its pins.
    [ERROR RCX-0577] 20 faults of the layout; no parasitics are kept.

The opens were not traced further in this run. The step was not committed.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - r21 (b3caebf)
     - r22 a (19e0e04)
     - r22 b (2ac7551)
   * - Flow, final setup at SS
     - -32.7 ps, TNS -79.8
     - -37.3 ps, TNS -261.1
     - -13.8 ps, TNS -27.4
   * - Sign-off setup, worst mode and corner
     - -12.5 ps, 3 ends
     - -27.1 ps, 11 ends
     - +5.1 ps
   * - Sign-off hold
     - +0.8 ps
     - +1.3 ps
     - +3.8 ps
   * - Pins over the slew limit, SS / TT / FF
     - 17 / 7 / 5, worst 482.6 ps
     - 19 / 4 / 3, worst 417.7 ps
     - 11 / 2 / 2, worst 354.2 ps
   * - M2 faults at the spare stubs
     - 46
     - 0
     - 0
   * - Verdict
     - FAIL, 25 passed
     - FAIL, 25 passed
     - FAIL, 26 passed

Lines from the whole run on r22 b (``signoff run signoff/xfb_top.toml --record``)::

    OPEN  electrical   7 of 13 items passed, 524 s
            fail slew/func/SS: 11 pins over; worst rebuffer48993/A 0.3542 ns (at most 0.32), rebuffer49040/A 0.3427 ns (at most 0.32)
    FAIL  slack        36 of 37 items passed, 526 s
            fail pending/setup/func/SS: nothing fails under the pending row xfb_top:slack:setup/func/SS: remove the row
    PASS  drc          3 of 3 items passed, 1317 s
    SIGNOFF FAIL xfb_top (not signed off): 26 passed; failed: slack; open: electrical, goals

The setup row has been taken out of the pending list, and the slew rows now carry r22 b's figures. The slowest edges left are the far ends of two vertical nets from ``BUFx12f`` drivers in the row channel (``rebuffer48992`` and ``rebuffer49039``), which the ECO stage did not hold because the flow read them under the limit before its route, and nets of about 150 um in the strip behind ``BUFx3`` drivers with no room to grow. The die area (102,520 um2) still misses the goal of 92,000 um2. Figures are in ``runs/signoff.csv``.

B0 on the new top
-----------------

``make THREADS=6 b0-top b0-top-compare`` on r22 a: the ECO used eight spares of group 83 and 84 at the strip's east end, added, removed, moved and resized no cell, is equivalent to the patched RTL, and its GDS equals A0's through M1 (20 layers compared, none differs). A whole run of ``xfb_top_b0`` was stopped after its mutants, because the A0 layout that its frozen check reads was replaced by r22 b meanwhile. By then frozen, LVS, routing, equivalence, gate-level simulation, IR and clocks had passed, and the parasitics check had failed at every corner on one net, ``_13143_``, which the ECO gives a spare's input (``spare_83_0/A``). In sign-off's extraction two of its pins, ``_24690_/C`` and ``_24515_/B``, formed an island: they share one M2 stub of A0, and the routed wire meets that stub between its vias, not at a corner, so the DEF reader does not join the two. Slack and slew failed as in A0.

A change that drew each stub as one M2 bar with the routed wires' ends as its corners was tried on r22 b. It left ten nets open in the same check (``_13024_``, ``_13083_``, ``_13143_``, ``_16442_``, ``eco_b0_overflow_keep`` and five more) and was taken back. On r22 b the B0 top was built again with the committed ECO script (``make THREADS=6 b0-top b0-top-compare``: equivalent to the patched RTL, 20 layers through M1 compared with A0's and none differs) and the sign-off command run whole on it (``make b0-signoff-xfb_top``, without ``--record``)::

    PASS  frozen       7 of 7 items passed, 259 s
    FAIL  parasitics   0 of 3 items passed, 602 s
            fail SS: 1 of 39212 loaded nets have no or partial parasitics (unrouted or open?): _13143_
    PASS  slack        36 of 36 items passed, 604 s
    FAIL  levels       1 of 2 items passed, 0 s
            fail xfb_slice: .../signoff/xfb_slice/report.json says PASS, but changed since: rtl/packer/xfb_packer_append.sv, rtl/top/xfb_apb_regs.sv
    SIGNOFF FAIL xfb_top_b0 (not signed off): 25 passed; failed: parasitics, electrical, levels, goals, record

Setup and hold pass, and so do frozen, LVS, DRC, routing, IR, the clocks and the gate-level simulation. Besides ``_13143_`` and A0's slew and die area, the levels check reads the slice's sign-off report as stale, because that report counts the packer's and the top's RTL among its inputs and the B0 run reads them patched. The record check failed because this run was made without ``--record``. Each miss has a pending row.

Hand-off
--------

``make THREADS=4 handoff`` ran to its end on r22 b and its B0: both folders hold the merged GDS, the top's LEF, its Liberty at SS, TT and FF, the netlists, SPEF and one stand-alone SDC per mode, and the hand-off SDC check passed on both (``PASS: 5 items, 0 failed``).
