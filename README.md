# Lleida-XFB: transform-feedback capture unit

Lleida-XFB is the transform-feedback capture unit of a mesh-shading GPU, one per geometry engine. It captures mesh-shader outputs into on-chip staging SRAM, drains them in API order and writes vertex records to up to four memory buffers over AXI4, emulating legacy transform feedback. It is built in ASAP7 at 1.125 GHz as a top level with four slice partitions (six SRAMs each) and one packer partition. Stepping B0 changes the packer's overflow rule and adds an overflow status bit in metal only.

![Top level after placement](doc/images/xfb_top.png)

The top level after detailed placement (run r21): slices 0 and 1 on the north row, 2 and 3 below, the packer as the east column, and the top's own logic in the south strip and the west column, with the write queue's registers under the gap between the south slices.

**Status: not signed off.** Both partitions pass the sign-off command whole with `--record` on their current layouts (`SIGNOFF PASS`, r17): the slice with 28 checks and the packer with 27. On the same layouts both pass it with `--release` too (r23: the slice with 29 checks, the packer with 28). Stepping B0's change 1 on that packer is equivalent to the patched RTL, equal to A0 through M1, and passes its own whole sign-off (r19, and again on b7e8b89 in r23). The top's whole sign-off run (r22 b, commit 2ac7551; 27 checks on the same layout rebuilt from a clean checkout in r23) passes setup (+5.1 ps) and hold (+3.8 ps) in both modes at SS, TT and FF, and routing, DRC, LVS, IR drop and the clocks. It misses on slew, with 11 pins at SS over the limit of 320 ps (worst 354 ps) at the far ends of long nets over the south slices, and on the die-area goal (102,520 against 92,000 um2). The project's own checks find the flat skew at 162.8 ps against 100 ps, one scan input 3.0 ps late in flat timing, partition inputs earlier than the partitions' minimum input delays, and one thin spare region in the packer. The B0 top ECO equals A0 through M1; the net that sign-off's extraction found open in r22 is mended (r23), and the slice passes its whole sign-off again in the B0 copy (`SIGNOFF PASS xfb_slice_b0`, r23). The B0 top's whole run (r23) passes setup and hold and fails only on A0's slew and die area and on a pending row that the mended levels check left with nothing under it (removed since). `make signoff` was run from a clean checkout with an empty build folder (r23, b7e8b89): every level's final DEF came out identical to the working build's. The top's whole run in it is `SIGNOFF OPEN` (27 passed): everything that fails is on the pending list. Every miss stands in `signoff/pending` with its figure. See "Open items".

**RTL freeze.** The RTL is frozen at commit 5097e75 (the select pipeline's simulation-only block merged into its checks; the last change to the synthesized logic is c09d197). From here on an RTL change needs a reason from a report, a review or a failing test, written in its commit. The outlines are in "Outlines".

## Targets and results

Figures come from the run and commit named beside them (records in `runs/`), with `CAPTURE_DWORDS` = 6. Layout figures rest on the SRAMs' typical-only timing view with a 10% derate and are estimates. Top-level figures from r12 are on the old floor plan (412.99 x 275.40 um) and the old partitions; r21's and r22's are on the current one.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Drain rate, workload run | at most 1,005 cycles per 1,000 triangles | 1,000 | r17 (packer sign-off bench), 0820b3f |
| End descriptor to first W beat | at most 16 cycles | 12 (worst of all bench runs) | r17 (packer sign-off bench), 0820b3f |
| Setup at SS, slice / packer | met | +44.9 / +12.9 ps (sign-off) | r17, 0820b3f |
| Hold, slice / packer | met | +19.1 / +4.0 ps (sign-off) | r17, 0820b3f |
| Setup and hold at the top, sign-off | met in both modes at SS, TT and FF | setup +5.1 ps, hold +3.8 ps, worst of both modes and all three corners | r22 b, 2ac7551 |
| Slew, capacitance and fanout at the top | within the libraries' limits | slew: 11 pins over 320 ps at SS (worst 354.2 ps), 2 at TT and FF; capacitance and fanout met | r22 b, 2ac7551 |
| Flat timing across the hierarchy | met in both modes at SS and FF | setup -3.0 ps at SS in functional mode (1 end, scan_in[3] into slice 0), met in shift; hold met (+4.1 ps at FF); 670 partition inputs at SS arrive before their minimum input delay | r22 b, 2ac7551 |
| Append-loop setup slack | at least 250 ps after routing | 261.7 ps on the loop in A0 and 51.5 ps after change 1 in B0; the worst paths entering it keep 87.7 and 68.4 ps | r19 |
| Fabric skew across the hierarchy | at most 100 ps | 162.8 ps at SS, 152.4 ps at FF (north slices delayed for setup by the ECO stage) | r22 b, 2ac7551 |
| Static IR drop | top 2.0%, each partition 0.5% | slice 0.34%, packer 0.38% (sign-off, r17); top 0.86% (VDD) and 0.98% (VSS) (sign-off) | r17; r22 b, 2ac7551 |
| Die area, slice | at most 12,300 um2 | 11,566 um2 (115.776 x 99.900 um) | r17, 0820b3f |
| Die area, packer | 16,500 to 18,300 um2 | 16,552 um2 (78.192 x 211.680 um) | r17, 0820b3f |
| Die area, top | at most 92,000 um2 | 102,520 um2 (392.256 x 261.360 um); the 90,952 um2 outline with a 30 um strip does not route | r17; r21, b3caebf |
| DRC and router violations | none | slice and packer 0 (sign-off); top 0 (sign-off routing and DRC checks) | r17; r22 b, 2ac7551 |
| Cells as placed, all levels | about 105,000 | at placement: 4 x 11,359 + 41,438 + 29,509 = 116,383 (slice 13,859 and packer 49,263 after routing) | r17 |
| SLVT share per level | at most 25% | slice 0.0%, packer 0.4%, top 0.0% | own check, r22 b |
| Idle standard-cell power | at most 15% of full load | 14.84% (idle 3.50 mW of full 23.62 mW at TT, all levels) | own check, r22 b |
| Utilization, slice | 52% | 50.9% at placement, 57.6% after routing | r17 |
| Utilization, packer | 50% | 47.5% at placement, 52.0% after routing | r17 |
| Channels between partitions | at most 12 um | 11.66 um (packer channel), 11.84 um (row channel), 2.16 um (slice gap) | r17 |
| Top outline | 3:2, wider than tall | 392.256 x 261.360 um (1.501) | r17 |
| Spares | 2% of each level's instances, spread evenly | slice 2.19%, packer 2.37%, top 3.63%, every spare flop on a clock leaf and a chain; spread met in the slice and the top, packer region r3c3 at 0.49 of its share (at least 0.5) | own check, r22 b |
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

- The top's whole sign-off run misses on slew (r22 b): 11 pins at SS are over the limit of 320 ps (worst 354.2 ps), at the far ends of nets between the row channel and the strip that cross the south slices on M7, where no buffer can stand, and behind `BUFx3` drivers in the strip with no room beside them to grow. The ECO stage sizes drivers up in place and routes nets that take the long way round again near their pins' span (r22); driver resizing with legalization did not route (r21).
- The top's die is 102,520 um2 against its goal of 92,000 um2: with a 30 um strip (90,952 um2) the whole result bus did not fit where the strip meets the packer's foot (7,712 gcells over, r17).
- The own checks on r22 b: flat skew is 162.8 ps at SS against 100 ps. The ECO stage delays the north slices' clocks for setup, so their registers come about 95 ps after the south slices'; each slice spreads its registers over about 43 ps; and 24 spare flops at the strip's east end come some 50 ps after the top's other registers (r23 reads the arrivals by scope); flat timing misses setup by 3.0 ps on one scan input of slice 0, and 670 partition inputs at SS come earlier than the partition's minimum input delay, though flat hold is met; the packer's spare region r3c3 holds 0.49 of its share. Scan flush, four-state reset, SLVT, idle power (14.84%) and the other spare checks pass.
- No path that enters the packer's append loop from outside it keeps the 250 ps reserve (87.7 ps from other registers and 68.4 ps from inputs in r19). Change 1 leaves the paths from registers as they are and takes 7.5 to 13.6 ps from the `rst_n` paths by load (r19, Timing constraints).
- Stepping B0: every tied spare pin has a via and a stub of its own in A0 (r19). Change 1 on the packer and change 2 on the top are each equivalent to the patched RTL and equal A0 through M1 (r23). The B0 ECO draws each stub once as a chain of segments that ends at every via on it, since overlapping M2 on a stub's track had left two pins of net `_13143_` as an island in sign-off's extraction (r22, r23). The slice is signed off again in the B0 copy, because its bench runs in the top's patched bench (`SIGNOFF PASS xfb_slice_b0: 27 passed`, r23). The B0 packer passes its whole sign-off (`SIGNOFF PASS xfb_packer_b0: 27 passed`, r23). The B0 top's whole run (r23, `--record`) passes setup (+5.1 ps), hold (+3.8 ps), parasitics, frozen, DRC and LVS; it failed on the levels check's pending row, under which nothing failed any more, and that row is removed (`--only levels` passes). It stays open on A0's slew and die area.
- `make signoff` from a clean checkout (r23): every level to GDS, both B0 ECOs and the whole sign-off runs of the slice (PASS), the packer (PASS), the top (OPEN) and the slice in the B0 copy (PASS) ran in one run on b7e8b89, and every final DEF equals the working build's. The run was stopped before the B0 top's sign-off and the own checks, which ran in the working build on the same layouts. A run that reaches its end in one go is still to be made, and release 1.0 is not declared while the top does not sign off.
- `make handoff` ran to its end on the current top and its B0 (r22); neither is signed off.
- The sign-off command does not trace scan chains; `checks/` holds the project's own scan flush, four-state reset, SLVT, spare, power, flat timing and skew, floorplan and stage checks, each seen to fail on the damaged inputs in `tests/cases/`. See `doc/verification.rst` for the bench's known limits and the mutants that survive.
