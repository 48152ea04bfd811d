r24: the top's slow edges split or held on routed wires
========================================================

r22 b left the top over sign-off's slew limit of 320 ps on 11 pins at SS (worst ``rebuffer48993/A``, 354.2 ps) and on 2 pins at TT and FF, in both modes. Driver resizing with legalization (r21 g, h), resizing in place and holding long nets near their span before the routed repair (r22) had been tried. This run read which nets were slow after the routed repair, tried five ways of mending them on a copy of r22 b's ECO database, and took the last into the ECO stage (860f476).

The slow nets
-------------

The flow's extraction of r22 b's ECO database (``6_eco.odb``, commit 2ac7551's layout) reads 30 pins over the limit at SS, setup -13.8 ps (TNS -27.4 ps) and hold +4.6 ps. Sign-off reads 15 to 30 ps less slew than the flow on the data nets (``rebuffer48993/A``: 383.6 ps in the flow, 354.2 ps in sign-off) and 1 ps less on the clock net below. The slow pins fall in three groups:

- Two nets from ``BUFx12f`` drivers that the routed repair put in the row channel (``net48736``, ``net48783``), and two more of the same kind, which run 258 to 331 um down over a south slice to the strip between pins 104 to 115 um apart.
- About 40 nets in the strip between the write queue (x 195 to 230 um) and slice 3's port registers and the select pipeline's merge gates (x 290 to 300 um), each behind a ``BUFx3`` or ``BUFx4`` that placement repair sized for about 90 um of wire, routed 130 to 180 um round the crowded strip. Their drivers have no free site beside them to grow.
- The clock net ``clknet_leaf_6_clk``, 420 um between pins 175 um apart (``clkbuf_10_2_0_clk/A``, 325.4 ps in sign-off).

Trials on a copy of r22 b's ECO database
----------------------------------------

Each trial took the fillers out, laid the spare stubs' blockages again, extracted, changed nets, routed them again incrementally with detailed routing at four threads, and extracted again (about 6 minutes each).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Route
     - Flow's pins over 320 ps at SS
     - Flow's setup (TNS)
   * - none
     - r22 b as it stands
     - 0 violations
     - 30
     - -13.8 ps (-27.4)
   * - s5
     - every slow net that runs 1.5 times its pins' span held to 1.2 times the span and 10 um (20 nets)
     - 20 opens on M1, each at a load pin of one crowded group of gates near x 298, y 48 um; stopped
     - not read
     - not read
   * - s6
     - only nets at twice their span held (the four row-channel nets)
     - 0 violations
     - 26; the four nets now 104 to 115 um, ``rebuffer48993/A`` and ``rebuffer49040/A`` under the limit
     - -13.8 ps (-27.5)
   * - s7
     - s6, and each buffer-driven net with one load and at least 100 um split by a ``BUFx4`` in a free row gap within 15 um of the middle between driver and load (22 splits)
     - 0 violations
     - 17
     - -15.3 ps (-33.6)
   * - s8
     - s7 with loads within 10 um of each other taken as one, gaps within 30 um, and clock nets held (40 splits, 11 held)
     - 0 violations
     - 5, each at most 10.2 ps over
     - -25.7 ps (-55.2)
   * - s9
     - s8, but a net is split only where its loads have 40 ps of setup slack; else held if it runs 1.5 times its span (38 splits, 18 held)
     - 0 violations
     - 4, each at most 8.2 ps over
     - -13.6 ps (-24.7)

Trial s5's opens repeat r22's trial c (20 opens on M1): with all the strip's slow nets ripped up at once, the router could not reach the pins of the merge gates they share, whose neighbours' wires were kept. In s8 the path from ``u_select.pair_data[553]`` to ``u_select.res_data[553]`` lost 31 ps: it already ran through two buffers, and the split added a third (133 ps of delay on 25.7 fF). Hence the slack bound of s9.

The ECO stage
-------------

The ECO stage now does s9 after its routed repair, on its own extraction (section "Slow edges on routed wires" of the ECO script, settings ``ECO_SLEW_*`` in the top's flow settings). A new buffer goes only into a gap that leaves a free site on each side, so no cell moves. ``make THREADS=8 layout-xfb_top`` rebuilt the top from the floor plan; the stages up to the route gave the same databases as before, and the ECO stage's log reads::

    Slow edge: rebuffer48993/A (286.8 um between pins 114.4 um apart) held to 147.3 um
    Slow edge: rebuffer49040/A (331.4 um between pins 112.7 um apart) held to 145.2 um
    Slow edges: 70 pins within 20 ps of the limit, 38 nets split, 18 held

The route after it ended with 0 violations and 0 antenna violations. The final stage's own reading is setup -14.5 ps (TNS -29.2 ps) and 4 pins over the limit, each at most 8.7 ps. The top has 36,787 cells after routing (r22 b: 36,749).

Sign-off
--------

``signoff run signoff/xfb_top.toml -j 4 --only parasitics,electrical,slack,corners`` on commit 860f476's layout::

    FAIL  electrical   13 of 19 items passed, 370 s
            fail pending/slew/func/SS: nothing fails under the pending row xfb_top:electrical:slew/func/SS: remove the row
            (the same for func TT and FF and for shift SS, TT and FF)
    PASS  parasitics   3 of 3 items passed, 370 s
    PASS  slack        36 of 36 items passed, 370 s
    PASS  corners      11 of 11 items passed, 370 s
    figures: period_ns=0.888 setup_slack_ns=0.00547 hold_slack_ns=0.003383

No pin is over the limit in either mode at any corner; the worst are ``max_length19287/A`` at 309.4 ps (SS), ``rebuffer5997/A`` at 290.3 ps (TT) and 286.3 ps (FF). Setup is +5.5 ps and hold +3.4 ps (r22 b: +5.1 and +3.8). The six slew rows of ``xfb_top`` were taken out of the pending list.

The B0 top ECO was made again on this layout (``make b0-top``): it is equivalent to the patched RTL and equal to A0 through M1 (``make b0-top-compare``: 20 layers compared, none differs).

The B0 top's configuration, run from the B0 copy on the B0 ECO of this layout with its slew rows taken out of the pending list (``--only parasitics,electrical,slack,corners``), gives ``PASS electrical 13 of 13``, ``PASS slack 36 of 36``, setup +5.5 ps and hold +3.5 ps. A second run of the A0 configuration with ``--only electrical``, after its rows were taken out, gives ``PASS electrical 13 of 13``.

Own checks on this layout
-------------------------

``make check-flat-timing``: hold is met in both modes at SS and FF (3.8 ps at FF). Setup in functional mode at SS misses by 4.8 ps on two scan inputs of the north slices, ``scan_in[3]`` to ``u_slice0/write_data[138]`` (-4.8 ps) and ``scan_in[4]`` to ``u_slice1/write_data[14]`` (-0.3 ps); r22 b missed by 3.0 ps on the first. Partition inputs that come earlier than the partition's minimum input delay: 662 of 2,217 at SS (up to 17.5 ps) and 1,261 at FF (up to 7.0 ps) in functional mode, 667 and 1,265 in shift mode. The pending rows carry these figures.

``make check-flat-skew``: 160.1 ps at SS (709.2 ps at ``u_slice3/spare_36_7`` to 869.3 ps at ``u_slice1/write_data[57]``), against 100 ps, and 86.5 ps at FF, which passes (r22 b: 162.8 and 152.4 ps). In r22 b the spare flops at the strip's east end were latest at both corners (``spare_105_7``, 872.3 ps at SS and 553.6 ps at FF). Their clock path runs through ``clknet_leaf_6_clk``, the clock net that the ECO stage now holds near its span (420 um before, 177 um after). The fast corner's pending row was taken out and the slow corner's carries the new figure; the north slices' delay cells still set it.

``make check-own`` (scan flush, four-state reset, SLVT share, spares) passes on this layout; the top's spares are 3.63% of its instances.

``make check-power``: idle standard-cell power is 14.78% of full load over all levels (idle 3.488 mW of 23.602 mW at TT), against at most 15% (r22 b: 14.84%).

``make handoff`` built both steppings' folders from this layout, 13 files each; each stepping's two stand-alone SDCs passed their check (5 of 5 items each).

Whole sign-off run
------------------

``make signoff-xfb_top SIGNOFF_RECORD=--record`` (``-j 4``) on 860f476's layout, in the working build, from 05:13 to 06:08::

    PASS  electrical   13 of 13 items passed, 913 s
    PASS  parasitics   3 of 3 items passed, 913 s
    PASS  slack        36 of 36 items passed, 914 s
    PASS  corners      11 of 11 items passed, 914 s
    PASS  clocks       16 of 16 items passed, 1360 s
    PASS  gatesim      24 of 24 items passed, 1538 s
    PASS  ir           2 of 2 items passed, 1692 s
    PASS  routing      6 of 6 items passed, 1836 s
    PASS  mutants      2 of 2 items passed, 3041 s
    PASS  drc          3 of 3 items passed, 3309 s
    FAIL  levels       1 of 2 items passed, 0 s
            fail xfb_slice: build/signoff/xfb_slice_b0/report.json says PASS, but changed since: rtl/packer/xfb_packer_append.sv, rtl/top/xfb_apb_regs.sv
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 1.0252e+05 (at most 92000)
    figures: ... setup_slack_ns=0.00547 hold_slack_ns=0.003383 ...
    SIGNOFF FAIL xfb_top (not signed off): 27 passed; failed: levels; open: goals

The other checks (lock, size, structure, design, crossings, RTL, equivalence, bench, placement, grid, coverage, power, LVS, macros, exceptions, constrained, SDC) pass as well. IR drop is 0.86% on VDD and 0.98% on VSS, as in r22 b.

The levels check looks for each partition's run under ``build/signoff``, and in the working build it took the slice's run from the B0 copy (r23), which counts the patched packer and APB RTL among its inputs. In r25's clean build the A0 top's run came before any B0 run and the check passed. The top's configuration now names ``build/signoff/xfb_slice/report.json`` and ``build/signoff/xfb_packer/report.json``, as the B0 top's already named the slice's B0 run, and ``signoff run signoff/xfb_top.toml --only levels`` then passes (2 of 2). With that, the top's only miss is the die-area goal, which stands on the pending list. The run's ``--record`` rows replace r22 b's in ``runs/signoff.csv``.

The B0 top's whole run on the B0 ECO of this layout (``make b0-signoff-xfb_top SIGNOFF_RECORD=--record``, from 06:09 to 06:56) passes frozen (7 of 7), electrical (13 of 13), slack (36 of 36), levels (2 of 2), LVS, DRC, routing, IR, gate-level simulation and mutants, and misses only the die area, which stands on the pending list::

    OPEN  goals        5 of 6 items passed, 0 s
            fail die_area_um2: 1.0252e+05 (at most 92000)
    SIGNOFF OPEN xfb_top_b0 (not signed off): 28 passed; open: goals
