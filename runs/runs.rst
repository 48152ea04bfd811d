Runs
====

One row for each layout run that decided something; records of bench and other runs are beside it too (r05). Slack is setup slack at the slow corner (SS, 5% OCV, 27 ps uncertainty) with ideal clocks and placement parasitics unless the stage says otherwise. Hold, overflow and DRC come with routing and are not measured yet. Area is standard-cell area without taps. Each row's record is beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - r01
     - slice
     - synthesis, 8 dwords
     - +1 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 11,189
     - 1,641
   * - r01
     - packer
     - synthesis, 8 dwords
     - +4 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 39,449
     - 6,867
   * - r01
     - top
     - synthesis, 8 dwords
     - +2 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 17,740
     - 2,871
   * - r02
     - slice
     - detailed placement, 8 dwords
     - +51.6
     - 0
     - not run
     - not run
     - not run
     - 14,380
     - 2,289
   * - r02
     - packer
     - detailed placement, 8 dwords
     - +28.3
     - 0
     - not run
     - not run
     - not run
     - 47,609
     - 7,760
   * - r02
     - top
     - detailed placement, 8 dwords
     - +104.6
     - 0
     - not run
     - not run
     - not run
     - 26,765
     - not recorded
   * - r03
     - slice
     - detailed placement, 6 dwords
     - +63.7
     - 0
     - not run
     - not run
     - not run
     - 11,673
     - 1,950
   * - r03
     - packer
     - detailed placement, 6 dwords
     - +27.4
     - 0
     - not run
     - not run
     - not run
     - 42,025
     - 7,513
   * - r03
     - top
     - detailed placement, 6 dwords
     - +73.8
     - 0
     - not run
     - not run
     - not run
     - 23,849
     - 3,598
   * - r04
     - packer
     - detailed placement, append-loop bound
     - +23.8
     - 0
     - not run
     - not run
     - not run
     - 42,651
     - not recorded
   * - r06
     - slice
     - routed, GDS, whole sign-off
     - +57 (SS, extracted)
     - 0
     - +16 (FF)
     - 0
     - 0
     - 13,813
     - 2,178
   * - r07
     - packer
     - routed, GDS, whole sign-off
     - +23.8 (SS, extracted)
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 47,555
     - 8,178
   * - r08
     - slice
     - routed, GDS, whole sign-off
     - +38.4 (sign-off)
     - 0
     - +19.7
     - 0
     - 0
     - 14,707
     - 2,265
   * - r08
     - packer
     - routed, GDS, whole sign-off
     - +19.1 (sign-off)
     - 0
     - +10.8
     - 0
     - 0
     - 50,244
     - 8,383
   * - r10
     - slice
     - routed, GDS, whole sign-off, recorded
     - +38.4 (sign-off)
     - 0
     - +19.7
     - 0
     - 0
     - 14,707
     - 2,265
   * - r10
     - packer
     - routed, GDS, whole sign-off, recorded
     - +19.1 (sign-off)
     - 0
     - +10.8
     - 0
     - 0
     - 50,244
     - 8,383
   * - r11
     - top
     - routed, GDS, whole sign-off, recorded
     - -109.8 (sign-off)
     - -7,721 (sign-off, 307 endpoints)
     - +7.9
     - 2 gcells over by one track
     - 0
     - 52,715
     - 6,511
   * - r12
     - slice
     - rebuilt (same files as r10), whole sign-off, recorded
     - +38.4 (sign-off)
     - 0
     - +19.7
     - 0
     - 0
     - 14,707
     - 2,265
   * - r12
     - packer
     - rebuilt (same files as r10), whole sign-off, recorded
     - +19.1 (sign-off)
     - 0
     - +10.8
     - 0
     - 0
     - 50,244
     - 8,383
   * - r12
     - top, pass 1
     - global route, stopped in detailed routing
     - -173.2 (global routes)
     - not measured
     - -25.0
     - 0
     - not run
     - not measured
     - not measured
   * - r12
     - top, pass 2
     - routed, GDS
     - -30.9 (flow, extracted)
     - -2,888
     - +20.1
     - 0
     - 0
     - not measured
     - not measured
   * - r12
     - top, pass 3
     - routed, ECO stage, GDS, whole sign-off, recorded
     - +6.4 (sign-off)
     - 0
     - -8.5 (shift, FF; +12.2 in functional mode)
     - 0
     - 0
     - 48,690
     - 6,203
   * - r13
     - slice, trial A (band floor plan)
     - global route, stopped in detailed routing
     - +20.6 (global routes)
     - 0
     - +20.1
     - 0
     - 168 when stopped
     - not measured
     - not measured
   * - r13
     - slice, trial B (pin strip)
     - routed, GDS
     - +40.4 (flow, extracted)
     - 0
     - +20.1
     - 0
     - 2
     - 13,622
     - 2,170
   * - r13
     - slice, trial C (stacked banks parted)
     - routed, GDS
     - +37.3 (flow, extracted)
     - 0
     - +20.1
     - 0
     - 0
     - 13,484
     - 2,176
   * - r13
     - slice, trial D (band sized by the cells)
     - routed, GDS, whole sign-off
     - +38.2 (sign-off)
     - 0
     - +19.3
     - 0
     - 0
     - 13,571
     - 2,190
   * - r14
     - packer, B0
     - A0 route with spare stubs (stopped at 36 outputs); B0 ECO routed from M2 up on the r12 packer
     - +18.2 (B0 ECO, extracted)
     - not measured
     - +11.2
     - not measured
     - 0 in the scratch route; 226 dead ends and overlaps of stubs in the edit session
     - not measured
     - not measured
   * - r15
     - packer and top, B0
     - packer A0 route and final with special spare stubs; B0 ECOs of the packer and of a stubbed copy of the r12 top
     - +16.1 (B0 packer ECO, extracted)
     - not measured
     - +11.2
     - not measured
     - 0 in the packer's route; sign-off routing and drc pass on the B0 packer
     - 50,243
     - 8,383
   * - r13
     - slice, trial E (strip of five rows)
     - routed, GDS; whole sign-off in r16
     - +41.7 (flow, extracted)
     - 0
     - +20.2
     - 0
     - 0
     - 13,859
     - 2,206
   * - r16
     - slice (r13 E with stubs)
     - routed, GDS, whole sign-off (``SIGNOFF PASS``)
     - +42.1 (sign-off)
     - 0
     - +18.6
     - 0
     - 0
     - 13,858
     - 2,206
   * - r16
     - packer (211.68 um column, gate clock delays)
     - routed, GDS, whole sign-off (fails port skew)
     - +15.0 (sign-off)
     - 0
     - +1.7
     - 0
     - 1 in the router's report, against a stub blockage
     - 50,405
     - 8,356
   * - r16
     - top (revised floor plan, new grid)
     - global route; detailed route stopped
     - -377.6 (global routes)
     - not measured
     - -147.6 (global routes)
     - 84 gcells
     - 80,152 when stopped
     - 30,272 (placement)
     - 4,370 (placement)
   * - r17
     - slice (spare stubs of r19)
     - routed, GDS, whole sign-off (``SIGNOFF PASS``)
     - +44.9 (sign-off)
     - 0
     - +19.1
     - 0
     - 0
     - 13,859
     - 2,206
   * - r17
     - packer (result bus at the foot, one delay buffer a gate)
     - routed, GDS, whole sign-off (``SIGNOFF PASS``)
     - +12.9 (sign-off)
     - 0
     - +4.0
     - 0
     - 0
     - 49,263
     - 8,281
   * - r17
     - top (trial x: 45 um strip, select pair registers in the strip)
     - routed with violations; no ECO, final or sign-off
     - -252.8 (extracted, faults allowed)
     - not measured
     - -93.2 (extracted)
     - 46 gcells
     - 137 after the routed repair
     - 29,509 (placement), 31,941 (global routes)
     - 4,409 (placement)
   * - r18
     - packer, B0 (A0 rebuilt with the tapped gates kept)
     - A0 routed, GDS; B0 ECO, equivalence, GDS equal through M1, sign-off frozen, slack, electrical, routing and drc
     - -11.2 (B0 packer ECO, extracted); -3.8 (sign-off)
     - -3.9 (sign-off, 2 endpoints)
     - +10.1 (+10.3 sign-off)
     - not measured
     - 0 in the A0 route; sign-off routing and drc pass on the B0 packer (36 of 176 windows)
     - 49,957
     - 8,337
   * - r19
     - packer, B0 (A0 with stubs on the spares' tied pins)
     - A0 routed, GDS; B0 ECO, equivalence, GDS equal through M1, sign-off frozen, slack, routing and drc
     - +51.5 on the loop (B0 packer ECO, extracted); +12.9 (sign-off); A0 +11.7
     - 0
     - A0 +5.8; B0 +4.1 (sign-off)
     - 0
     - 0 in the A0 route; sign-off routing and drc pass on the B0 packer (36 of 176 windows, two draws)
     - 49,263
     - 8,281
   * - r19
     - slice (stubs on the spares' tied pins)
     - routed, GDS
     - +42.0
     - 0
     - +20.1
     - 0
     - 0 in the route
     - 13,859
     - 2,206
   * - r19
     - packer, B0 (whole sign-off)
     - B0 ECO on r17's packer, whole sign-off (``SIGNOFF PASS``)
     - +12.9 (sign-off)
     - 0
     - +4.1
     - 0
     - 0 (sign-off routing and drc pass)
     - 49,263
     - 8,281
   * - r20
     - top (45 um strip), hand-off build
     - routed with violations; the ECO stage stopped at extraction (20 shorts)
     - -209.7 (routed, the flow's repair)
     - -10,791.8
     - -4.5
     - 98 gcells
     - 191
     - 32,421 (global route)
     - 4,442 (global route)
   * - r21
     - top, trial b (tree bounded, walls out before detailed routing)
     - ECO stage on a copy
     - -81.1 (extracted, the flow's)
     - not read
     - +0.6
     - 53 gcells
     - 7
     - not read
     - not read
   * - r21
     - top, built by make (write queue in the strip, tree without bounds)
     - final stage, GDS
     - -32.7 (extracted, the flow's)
     - -79.8
     - -0.7 (FF)
     - 46 gcells
     - 0
     - 36,940 after routing
     - not read
   * - r22 a
     - top, ECO stage with the spare stubs kept clear
     - final stage, GDS, whole sign-off
     - -37.3 (extracted, the flow's); -27.1 at sign-off
     - -261.1
     - +1.3 (sign-off)
     - 46 gcells
     - 0
     - 36,806 after routing
     - 4,936 (sign-off)
   * - r22 b
     - top, ECO stage holding the long way round
     - final stage, GDS, whole sign-off
     - -13.8 (extracted, the flow's); +5.1 at sign-off
     - -27.4
     - +3.8 (sign-off)
     - 46 gcells
     - 0
     - 36,749 after routing
     - 4,936 (sign-off)
   * - r23
     - all levels from a clean checkout (make signoff, b7e8b89), and B0 with its stubs drawn as chains
     - GDS, whole sign-off of slice, packer, top, slice B0 and packer B0; B0 top in the working build
     - +5.1 at sign-off (top, A0 and B0)
     - not read
     - +3.8 (sign-off, A0 and B0)
     - 46 gcells
     - 0
     - 36,749 after routing
     - 4,936 (sign-off)
   * - r24
     - top, slow edges split or held after the ECO stage's routed repair (860f476)
     - final stage, GDS, whole sign-off (27 passed; levels read the B0 copy's slice run, passes with the reports named; die area open)
     - -14.5 (extracted, the flow's); +5.5 at sign-off
     - -29.2
     - +3.4 (sign-off)
     - 46 gcells
     - 0
     - 36,787 after routing
     - 4,939 (flow)
   * - r25
     - all levels from a clean checkout (make signoff, 980dfb2), end to end in two lanes
     - GDS, whole sign-off of slice, packer, top, slice B0, packer B0 and top B0, and the own checks
     - +5.1 at sign-off (top, A0 and B0; r22 b's layout)
     - not read
     - +3.8 (sign-off, A0 and B0)
     - 46 gcells
     - 0
     - 36,749 after routing
     - 4,936 (sign-off)
   * - r26
     - top with a 31 um strip, 91,777 um2, result registers beside the east pair's, tree stages of at most 100 um (trial a5; 1c756a9, 57442a6)
     - GDS, whole sign-off (28 passed, setup failed at SS on 11 input-port endpoints, die area met)
     - -5.9 (extracted, the flow's); -29.1 at sign-off
     - -9.9 (flow)
     - +10.1 (sign-off)
     - 108 gcells
     - 0
     - 32,447 after routing
     - 4,437 (sign-off)
   * - r27
     - all levels on the repaired RTL (packer rate, response count bound, COMP_SEL at a start, views without input drivers); top ECO stage trials a to e (419dc9d)
     - GDS, whole sign-off of slice (PASS, 28), packer (PASS, 27) and top, B0 ECOs, own checks, hand-off
     - top -30.9 (extracted, the flow's); -21.0 at sign-off
     - -216.1 (flow)
     - +11.2 (sign-off)
     - 63 gcells
     - 0
     - 32,187 after routing
     - 4,425 (top, flow)
   * - r28
     - top ECO stage from r27's routed top: two delay cells ahead of three packer inputs, slow edges sought within 40 ps of the limit (trial g; f6f6923, 0397569)
     - GDS, whole sign-off of top and top B0, B0 ECO, own checks, hand-off
     - top -19.4 (extracted, the flow's); -20.3 at sign-off
     - -165.3 (flow)
     - +11.2 (sign-off)
     - as r27
     - 0
     - 32,188 after routing
     - 4,422 (top, sign-off)
