# Lleida-XFB: transform-feedback capture unit

Lleida-XFB is the transform-feedback capture unit of a mesh-shading GPU, one per geometry engine. It captures mesh-shader outputs into on-chip staging SRAM, drains them in API order and writes vertex records to up to four memory buffers over AXI4, emulating legacy transform feedback. It is built in ASAP7 at 1.125 GHz as a top level with four slice partitions (six SRAMs each) and one packer partition. Stepping B0 changes the packer's overflow rule and adds an overflow status bit in metal only.

![Top level after placement](doc/images/xfb_top.png)

The top level after detailed placement (run r12): slices 0 and 1 on the north row, 2 and 3 below, the packer as the east column and the top's own logic in the south strip.

**Status: not signed off.** Both partitions pass the sign-off command whole (run r12, `SIGNOFF PASS` at both levels). The top's second pass (r12) meets setup and hold in functional mode at every corner, the fabric skew target across the hierarchy and the idle power target, and routes with no router or DRC violation. Its whole sign-off run fails on static IR drop (3.18% against the top's 1.5%), on one hold path of scan shift that the ECO stage has since padded, and on checks that a later RTL edit made stale. Every miss stands in `signoff/pending` with its figure. See "Open items".

**RTL freeze.** The RTL is frozen at commit 5097e75 (the select pipeline's simulation-only block merged into its checks; the last change to the synthesized logic is c09d197). The changes since the first full pass (r11) each name their report in the commit. From here on an RTL change needs a reason from a report, a review or a failing test, written in its commit. The outlines that the targets give are in "Outlines".

## Targets and results

Figures come from the run and commit named beside them (records in `runs/`), with `CAPTURE_DWORDS` = 6. Layout figures rest on the SRAMs' typical-only timing view with a 10% derate and are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Drain rate, workload run | at most 1,005 cycles per 1,000 triangles | 1,000 | r12 (bench `+test=workload`), 5097e75 |
| End descriptor to first W beat | at most 16 cycles | 12 (worst of all bench runs) | r12 (bench), 5097e75 |
| Setup at SS, slice / packer | met | +38.4 / +19.1 ps, sign-off | r12, 5097e75 |
| Hold at SS and FF, slice / packer | met | +19.7 / +10.8 ps (FF), sign-off | r12, 5097e75 |
| Setup and hold at the top, sign-off | met in both modes at SS, TT and FF | functional: setup +6.4 ps at SS, hold +29.5 / +12.2 ps at SS / FF; shift met, with `presetn` padded into its synchronizer (-8.5 ps at FF before, in the whole run on c8a7deb) | r12, 49b7b07 (`--only slack`) |
| Flat timing across the hierarchy | met in both modes at SS and FF | functional: setup +8.0 ps at SS, hold +32.7 / +8.6 ps at SS / FF; shift: setup met, hold +32.7 / +11.2 ps at SS / FF | r12, 49b7b07 |
| Append-loop setup slack | at least 250 ps after routing | 264.6 ps on the loop; two paths entering it from outside keep 101.9 and 23.0 ps | r08, r10 |
| Fabric skew across the hierarchy | at most 100 ps | 93.0 ps at SS, 83.7 ps at FF | r12, c8a7deb |
| Static IR drop | top 1.5%, each partition 1.0% | slice 0.27%, packer 0.10%, top 3.18% (VDD) and 2.48% (VSS) with the partitions at their own runs' power | r12, c8a7deb |
| DRC and router violations | none | 0 at every level (the top's DRC on 236 of its 1,176 windows, as the sign-off command samples them) | r12, c8a7deb |
| Cells as placed, all levels | about 105,000 | 157,786 after routing (4 x 14,713 + 50,244 + 48,690 in the top); 112,566 at first placement | r03, r12 |
| SLVT share per level | at most 25% | slice 0.0%, packer 0.4%, top 0.0% | own check, r12 |
| Idle standard-cell power | at most 15% of full load | 13.88% (3.29 of 23.68 mW at TT, all levels; the top idles at 2.71 mW) | own check, r12, 49b7b07 |
| Utilization, slice | 52% | 33.3% after routing (macro-bound, in `signoff/pending`) | r10 |
| Utilization, packer | 50% | 49.9% at placement, 55.5% after routing | r10 |
| Channels between partitions | at most 12 um | 11.66 um (packer channel), 11.88 um (row channel) | r11 |
| Top outline | 3:2, wider than tall | 412.99 x 275.40 um (1.4996) | r11 |
| Spares | 2% of each level's instances | slice 2.12%, packer 2.31%, top 2.50% | own check, r12 |
| Coverage, lines and branches | at least 90% | 100% lines at every level; branches 100% (slice), 99.5% (packer), 99.6% (top) | CI, 49b7b07 |

## Outlines

The outlines that the utilization targets give, from the r10 partitions, for the freeze of the outline:

| Level | Rule | Outline the targets give | Outline used |
|---|---|---|---|
| Slice | standard cells at 52% of the core minus macros | core of 11,634 um2 (7,278 um2 of SRAMs and 2,265 um2 of cells at 52%), narrower than the four banks in a row | 156.384 x 93.42 um, set by the SRAMs (core 154.08 x 90.96 um) |
| Packer | standard cells at 50% of the core | 87.48 x 198.72 um (core 16,766 um2 for 8,383 um2 of cells) | 79.056 x 198.72 um |
| Top | 3:2, channels at most 12 um | 421.42 x 280.94 um with the packer at 87.48 um | 412.99 x 275.40 um |

## Using the repository

The project needs the installed tools named in `tools/README.rst` (synthesis, place and route, simulation and equivalence), Verilator, OpenROAD, KLayout, SymbiYosys and the `signoff` command, which is the project's sign-off. The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs:

    make ci

It runs the testbench, its mutants and coverage at every level as sign-off runs them (`signoff run --only lock,design,bench,mutants,coverage`), the slice through global placement with its stage checks, the equivalence check of the slice's placed netlist, an early sign-off of every level and the project's floorplan and stage checks on their damaged inputs. It takes about 30 minutes on four cores a level. Other targets:

| Command | What it does |
|---|---|
| `make signoff` | every level to GDS, the B0 ECO, the sign-off command whole on every configuration, and the own checks; ends with a table of verdicts |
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
| `doc/` | specification, interface, floorplan, constraints and design review |
| `runs/` | table of runs and their records |

## Open items

Every miss below stands in `signoff/pending` with its figure.

- Static IR drop at the top is 3.18% (VDD) and 2.48% (VSS) against the top's 1.5%, since the sign-off command now counts each partition at the power of its own run (32.4 mW a slice, most of it the SRAMs' stated power). The drop is worst at the centres of the slices, so the top's grid over the slices must carry more. That needs a new grid, a new route and a new whole sign-off run of the top (r12).
- The top's whole sign-off run (r12) was made before two later fixes. One hold path of scan shift (`presetn` into its synchronizer, -8.5 ps at FF) is padded by the ECO stage since, and `signoff run signoff/xfb_top.toml --only slack` then passes 36 of 36 items. The select pipeline's simulation-only block was merged into its checks, and `--only design` then passes. The levels check failed because the partitions' runs predate the last RTL commit. Both partitions have been run whole again on it (`SIGNOFF PASS`, the same figures), and `--only levels` then passes 2 of 2 items; the top's whole run has not been repeated.
- The slice's utilization is 33.3% against 52%, because its six SRAMs set the outline, and one region of its spare grid holds 0.45 of its share of spares.
- Two paths that enter the packer's append loop from outside it keep less than the 250 ps reserve (101.9 ps and 23.0 ps). Change 1 leaves the first as it is and takes 4.8 ps from the `rst_n` path by load (r14, Timing constraints); neither has the reserve yet.
- Stepping B0: both ECOs (`eco/b0/packer_eco.tcl`, `eco/b0/top_eco.tcl`) run on the A0 databases and their netlists are proved equal to the patched RTL, with no cell added, removed, moved or resized. The route stage gives every spare output a via onto M1 and an M2 stub as special wiring, and the ECOs route from M2 up onto stubs that hold every via onto M1 of A0 (r15). On the packer, rerouted with the stubs, and on a stubbed copy of the r12 top, sign-off's frozen check passes, and the packer's B0 result passes its routing check. The B0 append loop keeps 25.2 ps. The A0 top itself has no stubs until it is routed again, and the whole B0 sign-off runs have not been made.
- `make signoff` has not yet been run end to end from a clean checkout. Its steps were run one by one for r12.
- The sign-off command does not trace scan chains; `checks/` holds the project's own scan flush, four-state reset, SLVT, spare, power, flat timing and skew, floorplan and stage checks, each seen to fail on the damaged inputs in `tests/cases/`. See `doc/verification.rst` for the bench's known limits and the mutants that survive.
