# Lleida-XFB: transform-feedback capture unit

Lleida-XFB is the transform-feedback capture unit of a mesh-shading GPU, one per geometry engine. It captures mesh-shader outputs into on-chip staging SRAM, drains them in API order and writes vertex records to up to four memory buffers over AXI4, emulating legacy transform feedback. It is built in ASAP7 at 1.125 GHz as a top level with four slice partitions (six SRAMs each) and one packer partition. Stepping B0 changes the packer's overflow rule and adds an overflow status bit in metal only.

![Top level, final layout](doc/images/xfb_top_final.png)

The top level's final layout (run r28), fill cells left out: slices 0 and 1 on the north row, 2 and 3 below, the packer as the east column, and the top's own logic in the south strip, the row channel and the west column. Each level's picture after detailed placement and after its final stage is in `doc/images`.

**Status: not signed off; release 1.0 is not declared.** Run r27 laid every level out again after four repairs: the packer's rate when a triangle takes two cycles, the bound on writes awaiting responses, the `COMP_SEL` that a start gives a draining workgroup, and the timing views' input drivers (commits a76697b, 2b8f2d5, 84d4826 and 10493f6, with the bench's tests in 076217a). The slice and the packer are signed off on the repaired sources (`SIGNOFF PASS`, 28 and 27 checks, `--record`, r27). Run r28 redid the top's ECO stage so that three packer inputs meet the packer's minimum input delays (f6f6923, 0397569). The top keeps its outline (371.088 x 247.320 um, 91,777 um2), routes with no violation, and its whole sign-off run (`--record`, r28) is `SIGNOFF OPEN` with 27 checks passed, among them hold, slew, IR drop, DRC, LVS, levels and the goals. It misses setup by up to 20.3 ps on 22 endpoints at SS in functional mode (`scan_in[6]` into slice 1, the AXI inputs into the packer and the slices' `res_valid` into the pair registers; r27 missed by 21.0 ps on 29), and its mutant draw on the repaired RTL catches 25 of 30 against at least 26. Both misses stand in `signoff/pending` with their figures. The B0 ECOs are equivalent to the patched RTL and equal to A0 through M1; the B0 packer and the slice's B0 configuration give `SIGNOFF PASS` (r27), and the B0 top is `SIGNOFF OPEN` on the same two misses as A0's (r28). The project's own checks on r28 find flat skew at 77.8 ps at SS (58.8 ps at FF), flat hold met, every partition input within its minimum input delay, idle power at 14.17%, and scan, reset, SLVT, spares and floor plans passing; flat setup misses by 6.3 ps. See "Open items".

**RTL freeze.** The RTL is frozen at commit 5097e75 (the select pipeline's simulation-only block merged into its checks; the last change to the synthesized logic is c09d197). From here on an RTL change needs a reason from a report, a review or a failing test, written in its commit; the repairs of r27 are such changes. The outlines are in "Outlines".

## Targets and results

Figures come from the run and commit named beside them (records in `runs/`), with `CAPTURE_DWORDS` = 6. Layout figures rest on the SRAMs' typical-only timing view with a 10% derate and are estimates. Top-level figures from r12 are on the old floor plan (412.99 x 275.40 um) and the old partitions; those of r21 to r25 are on the 45 um strip's floor plan (392.256 x 261.360 um), r26's to r28's on the 31 um strip's (371.088 x 247.320 um). The current layouts are r27's for the slice and the packer and r28's for the top.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Drain rate, workload run | at most 1,005 cycles per 1,000 triangles | 1,000; two cycles a triangle outside the fast case: 511 cycles for 256 triangles (multibuf run) | r27 (sign-off benches), 076217a |
| End descriptor to first W beat | at most 16 cycles | 12 (worst of all bench runs) | r27 (sign-off benches), 076217a |
| Setup at SS, slice / packer | met | +44.9 / +19.1 ps (sign-off) | r27 |
| Hold, slice / packer | met | +19.1 / +11.0 ps (sign-off) | r27 |
| Setup and hold at the top, sign-off | met in both modes at SS, TT and FF | hold +11.2 ps; setup met in shift mode and at TT and FF, but -20.3 ps at SS in functional mode on 22 of 13,053 endpoints (r27: -21.0 ps on 29) | r28, 0397569 |
| Slew, capacitance and fanout at the top | within the libraries' limits | met in both modes at SS, TT and FF; worst slew 316.4 ps at SS against 320 ps | r28, 0397569 |
| Flat timing across the hierarchy | met in both modes at SS and FF | setup -6.3 ps at SS in functional mode (14 ends, all across the partition boundaries: the slices' `res_valid` into the pair registers, `scan_in[6]`), met in shift; hold met (+13.0 ps at FF); every partition input within its minimum input delay | own check, r28, 0397569 |
| Append-loop setup slack | at least 250 ps after routing | 271.4 ps on the loop in A0 and 4.3 ps after change 1 in B0 (flow's extraction); the worst paths entering it keep 91.9 and 79.1 ps | r27 |
| Fabric skew across the hierarchy | at most 100 ps | 77.8 ps at SS, 58.8 ps at FF | own check, r28, 0397569 |
| Static IR drop | top 2.0%, each partition 0.5% | slice 0.34%, packer 0.44% (sign-off, r27); top 0.75% (VDD) and 1.27% (VSS) (sign-off, r28) | r27, r28 |
| Die area, slice | at most 12,300 um2 | 11,566 um2 (115.776 x 99.900 um) | r17, 0820b3f |
| Die area, packer | 16,500 to 18,300 um2 | 16,552 um2 (78.192 x 211.680 um) | r17, 0820b3f |
| Die area, top | at most 92,000 um2 | 91,777 um2 (371.088 x 247.320 um), a 31 um strip (r24: 102,520 um2 with a 45 um strip) | r26 to r28 |
| DRC and router violations | none | slice, packer and top 0 (sign-off routing and DRC checks) | r27, r28 |
| Cells as placed, all levels | about 105,000 | at placement: 4 x 11,359 + 41,787 + 28,821 = 116,044 (after routing: slice 13,859, packer 49,220, top 32,188 in r28) | r27, r28 |
| SLVT share per level | at most 25% | slice 0.0%, packer 0.2%, top 0.0% | own check, r28, 0397569 |
| Idle standard-cell power | at most 15% of full load | 14.17% (idle 3.28 mW of full 23.14 mW at TT, all levels) | own check, r28, 0397569 |
| Utilization, slice | 52% | 50.9% at placement, 57.6% after routing | r17 |
| Utilization, packer | 50% | 47.5% at placement, 52.1% after routing | r27 |
| Channels between partitions | at most 12 um | 11.66 um (packer channel), 11.84 um (row channel), 2.16 um (slice gap) | r17 |
| Top outline | 3:2, wider than tall | 371.088 x 247.320 um (1.500) | r28 |
| Spares | 2% of each level's instances, spread evenly | slice 2.19%, packer 2.39%, top 4.00%, every spare flop on a clock leaf and a chain; spread met at every level | own check, r28, 0397569 |
| Coverage, lines and branches | at least 90% | 100% lines at every level; branches 100% (slice), 99.5% (packer), 99.6% (top) | r27 (sign-off) |

## Outlines

| Level | Rule | Outline used |
|---|---|---|
| Slice | two bank columns around the logic band, standard cells at 52% of the core minus the six SRAMs, a strip of five rows under the banks | 115.776 x 99.900 um |
| Packer | two slice rows and the row channel tall, the least area of its die goal (wire-bound) | 78.192 x 211.680 um |
| Top | 3:2, a 31 um strip, channels at most 12 um, the west column takes the rest (40.07 um) | 371.088 x 247.320 um |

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

- The top misses setup by 20.3 ps at SS in functional mode on 22 of 13,053 endpoints (r28): `scan_in[6]` and `scan_in[5]` into slice 1, the AXI inputs into the packer and the `res_valid` outputs of slices 0 and 1 into the pair registers. The packer's clock cannot come later: two delay cells ahead of it met the AXI inputs (r27 trial b) but took the fabric skew to 163.3 ps against 100 ps and put 342 packer inputs before their minimum input delays. Slice 1's clock is held on one side by `scan_in[6]`, whose port and pin lie on one line across slice 3, and on the other by its `res_valid` paths. Flat timing misses by 6.3 ps on 14 ends, the `res_valid` paths and `scan_in[6]`.
- The top's mutant draw on the repaired RTL catches 25 of 30 against at least 26 (r27 and r28, A0 and B0). The five survivors keep a clock enable on longer or reload a frozen held result with the value that it already holds, and with each of them every output port stays the same at every clock edge of all twelve bench runs (Verification, Mutants).
- No path that enters the packer's append loop from outside it keeps the 250 ps reserve (91.9 ps from other registers and 79.1 ps from inputs in r27). On r27's packer change 1 leaves the loop 4.3 ps in the flow's timing, where it took 150 to 200 ps before (Timing constraints); at sign-off the B0 packer's worst setup path is 14.4 ps, from the placing decision to the input queue's hold register.
- Stepping B0: the packer's ECO was made again on r27's A0 packer and the top's on r28's A0 top. The packer's ECO finds its terms by function, since the new synthesis built the gates around the placing decision differently. Both are equivalent to the patched RTL and equal A0 through M1 (19 layers compared on the packer, 20 on the top). The B0 packer passes its whole sign-off (`SIGNOFF PASS`, 27 checks, `--record`, r27), and so does the slice's B0 configuration from the B0 copy (`SIGNOFF PASS`, 27 checks, `--record`, r27). The B0 top's whole run (`--record`, r28) is `SIGNOFF OPEN` with 27 checks passed, among them frozen (7 of 7), and misses setup (-19.8 ps) and the mutant bar as A0's does.
- `make signoff` ran end to end last on 980dfb2 (r25), before r26 to r28; the run that release 1.0 needs is one on the final layouts in which every configuration gives `SIGNOFF PASS`, and the top's setup miss stands in its way.
- `make handoff` built both steppings' views from r28's top (13 files each, both SDCs of each passing their check); neither top is signed off.
- The sign-off command does not trace scan chains; `checks/` holds the project's own scan flush, four-state reset, SLVT, spare, power, flat timing and skew, floorplan and stage checks, each seen to fail on the damaged inputs in `tests/cases/`. See `doc/verification.rst` for the bench's known limits and the mutants that survive.
