r13: the slice's outline re-planned as two bank columns around a band
=====================================================================

The slice's four vertex banks stood in one row along its north edge, which set an outline of 156.384 x 93.420 um (14,609 um2) that the cells filled to a third. The die-area goal is now at most 12,300 um2, which is the core at 52% standard cells over the core minus the six SRAMs. We re-planned the slice as two columns of two banks with the logic band between them, laid out the spare grid again and brought the floorplan check to the new arrangement. Each trial went from synthesis (the frozen RTL, 9,103 cells) to routing with ``make THREADS=4 final-xfb_slice``, and was judged at placement and global route first.

Arrangement
-----------

The banks stand in two columns, pin edges toward the band (west column MY, east column R0). The primitive and index SRAMs stand back to back at the band's north end, each with its pins toward the column on its side, so that the band is open to the south edge. A band east of a 2 x 2 block was not tried, since all 1,024 read bits and about 290 write and address wires would cross the east column on M6 alone. The core's height is set by the columns, and its width by the cells at 52% with 13% growth for spares and repair, never less than two banks, the two band SRAMs and an 8 um channel on each side. Every signal pin stays on the south edge, spread over the core's whole width in the pin placer's order, on M5 alone under the banks and alternately on M3 and M5 under the band.

Trials
------

Four trials of the arrangement, each changed by what the previous one showed:

- A. Columns from the core's south edge up, channels of 12.65 um beside the band SRAMs. Global routing ended with no overflow and +20.6 ps of setup, but its tightest area, at the east column's pin edge right above the south edge, asked for 129% of what detailed routing can fill. Detailed routing did not converge: 49 violations after its first rounds, 168 after 13 minutes, all within 10 um of the band's two south corners and mostly on M6. The 554 pins under the banks are on M5, and from there the only way into the band was M6 over the lower banks. Their wires entered the band at its south corners, beside the lowest pins of the banks themselves, which is where the violations were. The run was stopped.
- B. The columns stand on a 5.4 um strip of rows. The strip takes the port buffers, registers and hold buffers of the pins under the banks (in D, 2,318 cells under the banks, among them 232 write-data registers and 980 hold buffers), and gives their wires M2, M4 and M6 into the band. Detailed routing ended in 43 s with 2 violations, both M4 spacing between a wire to an upper bank's lowest pin and the lower bank's obstruction, at the junction of each stacked pair.
- C. 0.96 um between the stacked banks of a column. Routing was clean, but with the least channel still at 10 um the band was wider than the cells ask for: 47.9% at placement, below the check's 49%.
- D. The least channel is 8 um, so the band is sized by the cells again. This is the result below.

.. list-table::
   :header-rows: 1

   * - Trial
     - Die (um, um2)
     - Cells at placement
     - Global route: overflow, area over 100%, tightest
     - Setup / hold on global routes (ps)
     - Detailed route violations
   * - A
     - 120.096 x 96.120, 11,543
     - 51.4%
     - 0, 17.5%, 129%
     - +20.6 / +20.1
     - 168, stopped
   * - B
     - 114.912 x 101.520, 11,666
     - 49.1%
     - 0, 11.5%, 119%
     - +19.6 / +20.0
     - 2
   * - C
     - 114.912 x 102.600, 11,790
     - 47.9%
     - 0, 11.4%, 119%
     - +20.1 / +19.4
     - 0
   * - D
     - 112.752 x 102.600, 11,568
     - 50.6%
     - 0, 12.4%, 120%
     - +20.8 / +20.1
     - 0

Hold repair behind the tree put in 1,607 to 1,735 buffers in every trial. In D the final database has 147 hold buffers on 142 SRAM input pins, 969 on 283 register data inputs (mostly the input ports' registers, whose minimum delay is 0) and 538 on 465 scan links. The worst setup paths at every stage start at input ports with their 250 ps budget (``comp_sel`` into ``res_data``, ``arm`` into the SRAM addresses and ``last_row``). Lines from D's reports::

    [INFO GRT-9011] Tightest area (35.3, 33.1) (37.6, 35.3) um: 120% of what detailed routing can fill; 12.4% of the die is above 100%.
    Timing on global routes: setup 20.8 ps, hold 20.1 ps
    [INFO DRT-0199]   Number of violations = 0.
    slow     setup WNS    39.7 TNS       0.0  hold WNS    54.2 TNS       0.0
    fast     setup WNS   290.8 TNS       0.0  hold WNS    20.2 TNS       0.0

Spares
------

The spare insertion laid its groups on a square grid of points clear of the macros and 2 um beyond their halos, with 4 um more on the west side. In A that left no point in the 12.65 um channels beside the band SRAMs, and the spare check's two north regions held 5 of 52 and 0 of 55 spares. The old miss in region ``r1c2`` of the row floor plan, which lies between macro edges, probably had the same cause, but it was not reproduced. The slice now sets ``SPARE_SITES`` to ``cells``: each cell of the grid that is at least half free of macros takes one group, at the spot nearest its centre where the group's row clears every halo. The packer and the top keep the plain grid, which their B0 ECOs take spares from, and their code path is the same as before.

Before and after
----------------

Before is the slice of r10 and r12 (the same files), after is trial D.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Die
     - 156.384 x 93.420 um, 14,609 um2
     - 112.752 x 102.600 um, 11,568 um2
   * - Cells over the core minus macros, at placement / after routing
     - 33.7% / 33.3%
     - 50.6% / 57.2%
   * - Cells without taps and fill
     - 14,707
     - 13,571
   * - Clock buffers, hold buffers
     - 440, 2,672
     - 482, 1,891
   * - Flow's setup WNS at SS, hold WNS at SS / FF
     - +34.1, +60.4 / +21.0 ps
     - +39.7, +54.2 / +20.2 ps
   * - Sign-off setup / hold
     - +38.4 / +19.7 ps
     - +38.2 / +19.3 ps
   * - Global route, share of the die over 100%, tightest
     - 8.3%, 119%
     - 12.4%, 120%
   * - Spare spread, lowest region
     - 0.45 of its share (``r1c2``, miss)
     - 0.58
   * - South pins
     - x from 18.88 to 145.85 um, between the end SRAMs
     - x from 1.08 to 111.67 um, 591 of 953 under the banks on M5

Checks
------

The whole sign-off run (``signoff run signoff/xfb_slice.toml -j 4``) passed 27 checks and failed two, ``goals`` and ``record``. Both failures are bookkeeping of the new outline, not faults of the layout. Its lines::

    PASS  slack        36 of 36 items passed, 563 s
    PASS  ir           2 of 2 items passed, 1407 s
    PASS  drc          3 of 3 items passed, 1987 s
    PASS  gatesim      24 of 24 items passed, 2186 s
    FAIL  goals        1 of 2 items passed, 0 s
            fail pending/die_area_um2: nothing fails under the pending row xfb_slice:goals:die_area_um2: remove the row
    FAIL  record       13 of 16 items passed, 0 s
            fail die_area_um2: 11568, recorded as 14609 (within 292)
    SIGNOFF FAIL xfb_slice (not signed off): 27 passed; failed: goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

The die-area goal itself is met (11,568 um2 against at most 12,300). ``goals`` fails only because ``signoff/pending`` still lists the old miss, and that row has to go. ``record`` failed on the die, core and cell areas that the new outline moves, so the ``placement`` check was run again with ``--record``, which wrote the three figures to ``runs/signoff.csv``. A run of ``--only placement,record,goals`` then passed ``record`` 4 of 4 and failed only the pending row. The whole run was not repeated after the recording.

Other figures of the whole run: setup +38.2 ps at SS and hold +19.3 ps at FF in functional mode (+54.3 ps at SS), shift mode met with the same hold, clock skew 26.8 ps and latency 333 ps at SS, static IR drop 0.35% on VDD and 0.34% on VSS against 0.5% (0.27% on the old outline), 32.5 mW at TT, no DRC violation on the 36 of 132 windows that the deck ran on, and 0 router violations. On the final database in a session of its own, the worst setup paths at SS are +189.3 ps from the SRAM outputs, +93.9 ps between registers (``u_expander.q_bank`` into ``res_data``) and +32.0 ps into the SRAM pins (from ``arm``, read with the flow's constraints, against +39.6 ps at sign-off), and the worst hold into an SRAM pin at FF is +21.9 ps.

The project's own checks on D: floorplan 24 of 24 items, scan flush 12 of 12, SLVT share 0.0% and spares 5 of 5 pass. ``make check-floorplan-xfb_slice`` and ``make check-spares-xfb_slice`` still exit 1, because ``signoff/pending`` lists the utilization and spare spread misses that now pass. The floorplan check's 12 slice cases (``tests/cases/floorplan``) all fail as expected on D's placement, and the 4 flow cases (``tests/cases/flow``) are all caught. The floorplan cases of the packer and the top were not run, since this run built neither level.

What was not checked:

- The top has not been rebuilt on the new outline. Its outline, channels, cuts and pin tracks come from the old slice, so the top's floor plan, the packer's height (two slice rows and the channel) and the flat checks must be redone at integration.
- No second arrangement of a different kind (for example the band SRAMs at the band's south end) was taken to global route, since the first reached the goal with timing met.

Trial E: a lower strip for the top
----------------------------------

Integration showed that D's outline is too tall for the top. With slices 102.6 um tall the slice rows and the row channel are 217.08 um, and a 3:2 top with its 30 um strip is then 94,800 um2 against the top's goal of at most 92,000, with a west column of about 50 um. The top's area follows from the slice's height alone (1.5 times the square of the die's height), so the strip under the banks was lowered again and each height was taken to detailed routing in the same way:

.. list-table::
   :header-rows: 1

   * - Strip
     - Die (um, um2)
     - Cells at placement
     - Global route: overflow, area over 100%, tightest
     - Detailed route violations
   * - none
     - 119.232 x 97.200, 11,589
     - 50.8%
     - 0, 18.1%, 135%
     - 180 after the router's last iteration, at the band's south corners as in A
   * - 2.7 um (five rows)
     - 115.776 x 99.900, 11,566
     - 50.9%
     - 0, 14.4%, 121%
     - 0
   * - 3.24 um (six rows)
     - 115.344 x 100.440, 11,585
     - 50.5%
     - 0, 13.7%, 121%
     - 0

Five rows are enough for the wires from under the banks to reach the band below the banks, so E keeps them: 115.776 x 99.900 um, 57.6% after routing, setup +41.7 ps at SS in the flow's report, 2,013 hold buffers and 13,859 cells after routing. A top of 3:2 around it is about 369 x 246 um (90,950 um2). The whole sign-off of this section's figures is D's; E's comes with the top's run (r15).
