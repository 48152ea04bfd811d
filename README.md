# Lleida-XFB: transform-feedback capture unit

Lleida-XFB is the transform-feedback capture unit of a mesh-shading GPU, one per geometry engine. It captures mesh-shader outputs into on-chip staging SRAM, drains them in API order and writes vertex records to up to four memory buffers over AXI4, emulating legacy transform feedback. It is built in ASAP7 at 1.125 GHz as a top level with four slice partitions (six SRAMs each) and one packer partition. Stepping B0 changes the packer's overflow rule and adds an overflow status bit in metal only.

![Top level, final layout](doc/images/xfb_top_final.png)

The top level's final layout (run r24), fill cells left out: slices 0 and 1 on the north row, 2 and 3 below, the packer as the east column, and the top's own logic in the south strip, the row channel and the west column. Each level's picture after detailed placement and after its final stage is in `doc/images`.

**Status: not signed off; release 1.0 is not declared.** `make signoff` ran from a clean checkout with an empty build folder, end to end, in 3 hours 40 minutes (r25, commit 980dfb2): every level and both B0 ECOs were built, the slice, the packer and both of their B0 configurations give `SIGNOFF PASS` (28, 27, 27 and 27 checks), and both tops give `SIGNOFF OPEN`, which is not a sign-off: they miss only on the listed slew and die area. Of the own checks only the packer's floor plan check failed, on a target that still held a result bus split which r17 had revised; the target now holds the revised plan (a3e51fb). r24 (commit 860f476, after r25's) mends the top's slew in its ECO stage. The top's whole run on that layout (`--record`, r24) passes 27 checks, among them setup (+5.5 ps) and hold (+3.4 ps) in both modes at SS, TT and FF, slew, routing, DRC, LVS and IR drop (0.86% on VDD, 0.98% on VSS). It ended `SIGNOFF FAIL` on its levels check, which in the working build read the slice's run from the B0 copy, whose RTL is patched; the top's configuration now names each partition's own report, and `--only levels` passes (2 of 2). That leaves the top open only on the die-area goal (102,520 against 92,000 um2), which the whole result bus in the strip sets (see "Open items"). On the same layout the B0 top ECO is equivalent to the patched RTL and equal to A0 through M1, and its whole run (`--record`, r24) is `SIGNOFF OPEN` with 28 checks passed, open only on the same die-area goal. The partitions' layouts are r17's and pass `--release` too (r23). The project's own checks on r24's layout find the flat skew at 160.1 ps at SS against 100 ps (86.5 ps at FF), flat setup 4.8 ps short on two scan inputs of the north slices in functional mode, partition inputs earlier than the partitions' minimum input delays, and one thin spare region in the packer. Every miss stands in `signoff/pending` with its figure. See "Open items".

**RTL freeze.** The RTL is frozen at commit 5097e75 (the select pipeline's simulation-only block merged into its checks; the last change to the synthesized logic is c09d197). From here on an RTL change needs a reason from a report, a review or a failing test, written in its commit. The outlines are in "Outlines".

## Targets and results

Figures come from the run and commit named beside them (records in `runs/`), with `CAPTURE_DWORDS` = 6. Layout figures rest on the SRAMs' typical-only timing view with a 10% derate and are estimates. Top-level figures from r12 are on the old floor plan (412.99 x 275.40 um) and the old partitions; those of r21 to r25 are on the current one, and r24's layout is the current top.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Drain rate, workload run | at most 1,005 cycles per 1,000 triangles | 1,000 | r17 (packer sign-off bench), 0820b3f |
| End descriptor to first W beat | at most 16 cycles | 12 (worst of all bench runs) | r17 (packer sign-off bench), 0820b3f |
| Setup at SS, slice / packer | met | +44.9 / +12.9 ps (sign-off) | r17, 0820b3f |
| Hold, slice / packer | met | +19.1 / +4.0 ps (sign-off) | r17, 0820b3f |
| Setup and hold at the top, sign-off | met in both modes at SS, TT and FF | setup +5.5 ps, hold +3.4 ps, worst of both modes and all three corners | r24, 860f476 |
| Slew, capacitance and fanout at the top | within the libraries' limits | met in both modes at SS, TT and FF; worst slew 309.4 ps at SS against 320 ps (r22 b: 11 pins over, worst 354.2 ps) | r24, 860f476 |
| Flat timing across the hierarchy | met in both modes at SS and FF | setup -4.8 ps at SS in functional mode (2 ends, scan_in[3] into slice 0 and scan_in[4] into slice 1), met in shift; hold met (+3.8 ps at FF); 662 partition inputs at SS arrive before their minimum input delay | r24, 860f476 |
| Append-loop setup slack | at least 250 ps after routing | 261.7 ps on the loop in A0 and 51.5 ps after change 1 in B0; the worst paths entering it keep 87.7 and 68.4 ps | r19 |
| Fabric skew across the hierarchy | at most 100 ps | 160.1 ps at SS (north slices delayed for setup by the ECO stage), 86.5 ps at FF | r24, 860f476 |
| Static IR drop | top 2.0%, each partition 0.5% | slice 0.34%, packer 0.38% (sign-off, r17); top 0.86% (VDD) and 0.98% (VSS) (sign-off) | r17; r24, 860f476 |
| Die area, slice | at most 12,300 um2 | 11,566 um2 (115.776 x 99.900 um) | r17, 0820b3f |
| Die area, packer | 16,500 to 18,300 um2 | 16,552 um2 (78.192 x 211.680 um) | r17, 0820b3f |
| Die area, top | at most 92,000 um2 | 102,520 um2 (392.256 x 261.360 um); a 30 um strip did not route (r17), and a 31 um strip (91,777 um2) routes clean but misses setup by 91.5 ps and slew on 49 pins in the flow's own extraction (r26, trial) | r17; r21, b3caebf; r26 |
| DRC and router violations | none | slice and packer 0 (sign-off); top 0 (sign-off routing and DRC checks) | r17; r24, 860f476 |
| Cells as placed, all levels | about 105,000 | at placement: 4 x 11,359 + 41,438 + 29,509 = 116,383 (after routing: slice 13,859, packer 49,263, top 36,787 in r24) | r17; r24 |
| SLVT share per level | at most 25% | slice 0.0%, packer 0.4%, top 0.0% | own check, r24, 860f476 |
| Idle standard-cell power | at most 15% of full load | 14.78% (idle 3.49 mW of full 23.60 mW at TT, all levels) | own check, r24, 860f476 |
| Utilization, slice | 52% | 50.9% at placement, 57.6% after routing | r17 |
| Utilization, packer | 50% | 47.5% at placement, 52.0% after routing | r17 |
| Channels between partitions | at most 12 um | 11.66 um (packer channel), 11.84 um (row channel), 2.16 um (slice gap) | r17 |
| Top outline | 3:2, wider than tall | 392.256 x 261.360 um (1.501) | r17 |
| Spares | 2% of each level's instances, spread evenly | slice 2.19%, packer 2.37%, top 3.63%, every spare flop on a clock leaf and a chain; spread met in the slice and the top, packer region r3c3 at 0.49 of its share (at least 0.5) | own check, r24, 860f476 |
| Coverage, lines and branches | at least 90% | 100% lines at every level; branches 100% (slice), 99.5% (packer), 99.6% (top) | CI, 49b7b07 |

## Outlines

| Level | Rule | Outline used |
|---|---|---|
| Slice | two bank columns around the logic band, standard cells at 52% of the core minus the six SRAMs, a strip of five rows under the banks | 115.776 x 99.900 um |
| Packer | two slice rows and the row channel tall, the least area of its die goal (wire-bound) | 78.192 x 211.680 um |
| Top | 3:2, a 45 um strip, channels at most 12 um, the west column takes the rest (61.13 um) | 392.256 x 261.360 um |

## Using the repository

The project needs the installed tools named in `tools/README.rst` (synthesis, place and route, simulation and equivalence), Verilator, OpenROAD, KLayout, SymbiYosys and the `signoff` command, which is the project's sign-off. The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs:

    make ci

It runs the testbench, its mutants and coverage at every level as sign-off runs them (`signoff run --only lock,design,bench,mutants,coverage`), the slice through global placement with its stage checks, the equivalence check of the slice's placed netlist, an early sign-off of every level and the project's floorplan and stage checks on their damaged inputs. It takes about 30 minutes on four cores a level. Other targets:

| Command | What it does |
|---|---|
| `make signoff` | every level to GDS, the B0 ECO, the sign-off command whole on every configuration, and the own checks; the builds and own checks run beside the whole sign-off runs, which run one at a time as soon as their layout is built; ends with a table of verdicts with each step's start and end |
| `make lint` | Verilator lint of the whole RTL |
| `make synth-LEVEL` | synthesis of `xfb_slice`, `xfb_packer` or `xfb_top` |
| `make place-LEVEL`, `make final-LEVEL` | layout to detailed placement, or to GDS with LEF and timing views |
| `make eco-xfb_top` | the scripted ECO stage on the top's routed database, ahead of its final stage |
| `make b0-packer`, `make b0-top` | the stepping-B0 ECOs on the A0 databases, with GDS, views and equivalence with the patched RTL |
| `make eq-LEVEL` | equivalence of a netlist with the RTL |
| `make check-own` | scan flush, four-state reset, SLVT share and spares on the final databases |
| `make check-flat-timing`, `make check-flat-skew` | flat timing and skew across the hierarchy |
| `make check-power` | idle against full-load standard-cell power over all levels |
| `make check-floorplan-LEVEL` | the floorplan and scan check of a placed level |
| `make formal-packer` | proof of the packer's write queue order |
| `make pictures` | copies the layout pictures into `doc/images` |
| `make handoff`, `make handoff-a0`, `make handoff-b0` | the views that chip integration receives for each stepping, in `build/handoff/a0` and `build/handoff/b0` (Integration notes, Hand-off views) |
| `make check-handoff-cases` | the hand-off SDC check on damaged copies of a delivered SDC |

`build/` holds every result and can be a link to a cache folder. A stage is redone when the content of one of its committed sources changes, not its date, so a fresh checkout over a cached build redoes nothing. Results that a stage reads from an earlier stage (a partition's views at the top, for example) are judged by date, so a rebuilt partition makes the top's stages run again even when its files come out the same. One make command rebuilds every result from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/`, `slice/`, `packer/`, `top/` |
| `models/` | simulation models of the three SRAM macros |
| `tb/` | top-level testbench and reference model |
| `constraints/` | one SDC per level, both modes |
| `flow/` | layout stage scripts and per-level settings |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools |
| `designs/`, `signoff/` | design descriptions, sign-off configurations, locked limits and the open items (`signoff/pending`) |
| `checks/` | the project's own checks |
| `tests/cases/` | damaged inputs that each own check must fail on |
| `handoff/` | the hand-off target, its SDC generator and the script that fills each stepping's folder |
| `doc/` | specification, interface, floorplan, constraints, integration notes and design review |
| `runs/` | table of runs and their records |

## Open items

Every sign-off miss below stands in `signoff/pending` with its figure.

- The top's die is 102,520 um2 against its goal of 92,000 um2, in A0 and B0. At 3:2 the die's height sets its area, and the slices and the row channel leave the strip about 31 um for the goal; the whole result bus (643 bits) runs east in the strip to the packer's foot, and with a 30 um strip (90,952 um2) global routing left 7,712 gcells over where the strip meets the foot (r17, trials k, l and t). Split between the packer channel and the foot, as the plan first had it, the bus overfilled the channel (661 wires on 713 tracks, r17). In r26 each result bit crossed the strip east of the slices twice, since the packer's input register stood at the foot with its merge and hold gates between; with that register beside the east pair's register of its bit and the write queue's grid flatter, a 31 um strip (91,777 um2) routes with no violation, but after the ECO stage the flow reads setup -91.5 ps and 49 pins over the slew limit: a clock branch that runs back west on long wire pads input paths for hold, and the strip's top band leaves the routed repair no room. That arrangement is a trial; the committed floor plan keeps the 45 um strip.
- The own checks on r24's layout: flat skew is 160.1 ps at SS against 100 ps, because the ECO stage delays the north slices' clocks for setup (their registers come about 95 ps after the south slices', r23 reads the arrivals by scope), and without those delay cells setup through their pins missed by 148 and 199 ps; at FF it is 86.5 ps and passes. Flat timing misses setup by 4.8 ps in functional mode on two scan inputs of the north slices, and 662 partition inputs at SS come earlier than the partition's minimum input delay, though flat hold is met. The packer's spare region r3c3 holds 0.49 of its share. Scan flush, four-state reset, SLVT, idle power (14.78%) and the other spare checks pass.
- No path that enters the packer's append loop from outside it keeps the 250 ps reserve (87.7 ps from other registers and 68.4 ps from inputs in r19). Change 1 leaves the paths from registers as they are and takes 7.5 to 13.6 ps from the `rst_n` paths by load (r19, Timing constraints).
- Stepping B0: every tied spare pin has a via and a stub of its own in A0 (r19). Change 1 on the packer and change 2 on the top are each equivalent to the patched RTL and equal A0 through M1 (r23, and the top's again on r24's layout). The B0 packer and the slice in the B0 copy pass their whole sign-off (r25). The B0 top's whole run on r22 b's layout is `SIGNOFF OPEN` on A0's slew and die area only, with frozen, levels, DRC, LVS and timing passing (r25); on r24's layout its whole run is `SIGNOFF OPEN` with 28 checks passed, frozen, levels, slew and timing among them, and misses only the die area (r24).
- `make signoff` (r25) ran end to end on 980dfb2, before r24; the run that release 1.0 needs is one on the final layouts in which every configuration gives `SIGNOFF PASS`, and the top's die area stands in its way.
- `make handoff` built both steppings' views from r24's top (13 files each, both SDCs of each passing their check); neither top is signed off.
- The sign-off command does not trace scan chains; `checks/` holds the project's own scan flush, four-state reset, SLVT, spare, power, flat timing and skew, floorplan and stage checks, each seen to fail on the damaged inputs in `tests/cases/`. See `doc/verification.rst` for the bench's known limits and the mutants that survive.
