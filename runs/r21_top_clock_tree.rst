r21: the top's clock tree, route and ECO stage
==============================================

r17 trial x left the top with 137 router violations and, on extraction with the faults allowed, setup at -252.8 ps and hold at -93.2 ps. This run found the causes of both and took the top through its final stage. Trials ran the flow's stage scripts on copies of the database at four to eight threads, from trial x's detailed placement unless named otherwise. The committed arrangement was then built with ``make THREADS=8 layout-xfb_top``.

The router's violations
-----------------------

The router's own rule check of trial x's routed top gave 178 violations, 163 of them shorts. 126 of the shorts were wires on M6 and M2 that crossed the row channel's west wall, a routing obstruction that exists only in the database. Global routing had taken about 50 wires through the wall as overflow, because the way round through the strip's west end was crowded (up to 133% of its tracks), and detailed routing cannot cross an obstruction. The wall now steers global routing only and is taken out before detailed routing. On the same placement the detailed route then went from 11,777 to 97 to 0 violations in three iterations (trial b), against 4,289 after six iterations in trial x.

The clock tree
--------------

The extracted arrival of each group of registers showed where the setup paths lost their time (trial x, SS, mean per region):

.. list-table::
   :header-rows: 1

   * - Registers
     - Trial x
     - Trial b
   * - Top, west column
     - 971.8 ps
     - 965.1 ps
   * - Top, strip
     - 942.8 ps
     - 975.1 ps
   * - Top, east end of the strip
     - 921.1 ps
     - 945.8 ps
   * - Slices (clock pin plus the view's mean tree latency of 294.9 ps)
     - 764.7 to 799.4 ps
     - 898.8 to 928.4 ps
   * - Packer (clock pin plus 384.2 ps)
     - 729.1 ps
     - 880.9 ps

In trial x the top's registers came 130 to 190 ps after the partitions' registers, and the ingress queue in the west column 100 ps after the port registers that it feeds. The tree builder had balanced the tree to 41 ps on its own estimate, but its wire estimate missed most on long nets: one net of 637 um with six loads (its bounding box is 345 um) had slews of 320 ps at its far end, and the west column hung behind it. Estimating the clock wires with other layer values changed nothing, since the tree builder prices wires by the layers that it routes on (trial y of r17, and a trial with the platform's clock wire values here).

Two ways were tried:

- Trial a repaired trial x's routed tree with the layout tool's own tree repair, which reroutes and extracts each round. Two rounds took 14 minutes each and brought the skew from 331.6 to 317.7 ps, setup from -252.8 to -208.1 ps and hold from -93.2 to -74.0 ps. The 637 um net kept its slews. Not adopted.
- Trial b bounded the tree's nets: buffers at most 50 um apart and sink clusters of at most 40 um across. The top's registers and the partitions' then differ by about 40 ps once extracted. A second setting, 80 um and 60 um, gave a deeper tree (571 to 1,055 ps on the tree's estimate, against 457 to 914 ps).

The ECO stage then places delay cells ahead of each partition's clock pin, one at a time, while the worst setup slack through that partition's pins rises. The fixed two cells ahead of the packer from r12 are gone.

The write queue
---------------

In trial b the worst setup paths after routing ran from the write queue, at the west column's east edge, to the port registers of slice 1 (-182.7 ps, 201 ends), about 330 um through the strip and up over slice 2 on M7. Trial c places the queue's 542 registers in the strip under the gap between the south slices, half way along the port registers, and lets global placement's second pass put the logic around them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Tree latency (estimate)
     - Routed setup, before and after the routed repair
     - Routed hold
     - ECO stage: setup, hold, router violations
   * - x (r17)
     - none
     - 364.7 to 846.9 ps
     - -252.8 ps
     - -93.2 ps
     - not run (shorts stop extraction)
   * - b
     - walls out before detailed routing, tree nets bounded
     - 457.4 to 914.5 ps
     - -211.8, -182.7 ps (TNS -19,613 ps)
     - +5.2 ps
     - -81.1 ps, +0.6 ps, 7
   * - c
     - b with the write queue placed in the strip
     - 837.4 to 1,292.0 ps
     - -151.4, -169.8 ps (TNS -6,244 ps)
     - +6.1 ps
     - -78.3 ps, +0.8 ps, 0
   * - d
     - a second ECO stage on c's result
     - as c
     - as c
     - as c
     - -61.4 ps, -13.5 ps, 0
   * - e
     - c without the bounds on the tree's nets
     - 269.7 to 722.2 ps
     - -197.6, -198.7 ps (TNS -5,256 ps)
     - +5.3 ps
     - -55.1 ps, +4.8 ps, 0
   * - f
     - e's ECO stage with repair_design ahead of the timing repair
     - as e
     - as e
     - as e
     - 115,611 router violations: stopped
   * - g
     - e's ECO stage with a hold margin of 10 ps, a higher price of period in its setup repair, and the routed repair at its end
     - as e
     - as e
     - as e
     - -28.4 ps, +0.2 ps, 0; a short on M1 (below)
   * - h
     - the committed scripts (``make THREADS=8``), with the spares fixed and the slow edges' drivers resized after the routed repair
     - as e
     - as e
     - as e
     - -32.8 ps, -0.8 ps before the resizing; then 2,450 router violations and the final stage stopped

The ECO stage's timing repair did most of the work in b and c (2,348 buffers in b). A second pass (d) added 672 hold buffers, and its setup repair was taken back because it cost hold slack.

Trial b's misses after the ECO stage were few: the scan inputs of slices 0 and 1 in functional mode (-81.1 and -33.2 ps), five write-data ends from the queue (-72.4 ps), one clock gate enable (-17.2 ps) and one scan output (-2.4 ps). Trial c's were more spread: the scan inputs of slice 1 (-78.3 ps), the AXI inputs into the packer (-67.6 ps), and about twenty groups between -16 and -38 ps.

The tree of trial c is 400 ps deeper than b's, on the same settings, and that costs the ports. A port budget counts from the top's mean arrival, which is a number, while the register at the other end sees the clock through the whole tree with the 5% derate: at 1.3 ns of latency that is about 65 ps each way. In trial c three hold buffers (about 100 ps) stood behind ``axi_wready``, and its setup missed by 22.8 ps.

In trial f, repair_design on the routed top resized 4,877 cells and added 5,327 buffers: besides the 622 slew violations it buffered 4,959 nets into or over the partitions for sharper edges, which no limit asks for, and the detailed route that followed ended at 115,611 violations. The ECO stage leaves slew to the routed repair instead.

Trial g's ECO stage added 3,056 hold buffers for its 10 ps margin and then repaired setup to -28.4 ps (22 ends, TNS -244 ps), most of it in the routed repair at its end. Its legalization pushed three spares aside by up to 108 nm, and the stubs drawn at their pins in the route stage stayed where they were: the tie stub of spare group 64 shorted an output stub on M1, and extraction refused the layout. The ECO stage now fixes every spare in place before it edits anything. After the routed repair, 36 pins were still over the slew limit of 320 ps, most behind 150 to 290 um of wire from a ``BUFx3`` or ``BUFx4``: nets between the row channel and the strip that the router took round over the south slices (a net of 105 um between its ends ran 251 to 293 um). Resizing each such driver to a ``BUFx12f`` left 9 of them on the same wires. The ECO stage now does that last and routes the resized cells' nets again.

In h the resizing came after the routed repair, in the session that the repair leaves. The incremental global route of the 25 resized cells' nets then rerouted far more than those nets: detailed routing started at 4,960 violations and ended at 2,450, and the final stage's extraction refused the layout. On a copy read from the database the same step had routed clean, so the resizing now comes ahead of the routed repair.

After h the resizing moved to a stage of its own, read from the ECO stage's database. On the top built by make it resized 28 cells, legalization moved 17 of them up to 11.3 um among the locked cells, and detailed routing ended at 2,859 violations, so that stage was taken out again. The slow edges stay a listed miss. The final stage wrote its database ahead of the failed extraction, and make took it as built; a failed stage now removes its database.

The built top
-------------

``make THREADS=8 layout-xfb_top`` on the committed scripts (trial e's placement and tree, and trial g's ECO stage with the spares fixed). The ECO stage put three delay cells ahead of the packer's clock pin, two ahead of slice 0's, three ahead of slice 1's and none ahead of slices 2 and 3. The flow's final report::

    worst slack max -32.7
    tns max -79.8
       -32.7  u_slice0/scan_in[2]  (from scan_in[2])
        -7.4  u_select.pair_data[505]$_DFFE_PP_/D  (from u_slice0/res_valid)
    slow     setup WNS   461.6 TNS     -79.8  hold WNS    46.7 TNS       0.0
    fast     setup WNS   677.1 TNS       0.0  hold WNS    -0.7 TNS      -0.8

Eight ends miss setup, six of them the scan inputs of the north slices in functional mode, which get 40% of the period at the top's port and whose wire up over a south slice takes the rest. 32 pins are over the slew limit. The route and ECO stages end with no router violation. Cells after routing: 11,420 logic, 5,299 scan flops, 1,503 spares, 12,328 placement buffers, 299 scan-enable buffers, 584 clock buffers and 5,507 hold buffers (36,940).

Sign-off of the built top
-------------------------

``signoff run signoff/xfb_top.toml --record`` on the layout of commit b3caebf. Lines from it::

    FAIL  electrical   7 of 13 items passed, 578 s
            fail slew/func/SS: 17 pins over; worst _25409_/B3 0.4826 ns (at most 0.32), _25511_/B3 0.4233 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed, 578 s
            fail setup/func/SS: -0.012455 ns (at least 0), scan_in[2] to u_slice0/scan_in[2]; 3 of 13047 endpoints miss, by 0.02081 ns in all
    PASS  clocks       16 of 16 items passed, 902 s
    PASS  ir           2 of 2 items passed, 1142 s
    PASS  gatesim      24 of 24 items passed, 1390 s
    FAIL  routing      5 of 8 items passed, 1833 s
            fail rules/Lef58EolKeepOut/M2: 33 in .../routing/violations.txt: _14478_ and spare_out_net_64_0 at 105.876 38.250 um, ...

Hold passes in both modes at SS, TT and FF, and so do the clock, IR drop (0.86% on VDD, 0.98% on VSS), LVS, power, equivalence, crossings and gate-level checks. The routing check finds 46 spacing violations on M2, each between a net and a spare's output stub. The route stage blocks M2 around every stub while it routes, because the router does not count its faults against the fixed wire of a net with one pin; the ECO stage and its routed repair route again without those blockages. The next step is to lay the same blockages in the ECO stage. Each miss stands in the pending list with its figure.

The run ended::

    PASS  mutants      2 of 2 items passed, 3136 s
    PASS  drc          3 of 3 items passed, 3406 s
    PASS  levels       2 of 2 items passed, 0 s
    OPEN  goals        1 of 2 items passed, 0 s
    SIGNOFF FAIL xfb_top (not signed off): 25 passed; failed: routing, slack, electrical; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are in ``runs/signoff.csv``: setup -12.5 ps, hold +0.8 ps, 143.4 mW, 90,976 um of wire. Each miss stands in the pending list with its figure. Flat timing and skew, idle power, the own checks, the B0 top ECO and its sign-off were not run on this top.
