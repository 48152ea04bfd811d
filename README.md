# Lleida-XFB: transform-feedback capture unit

Lleida-XFB is the transform-feedback capture unit of a mesh-shading GPU, one per geometry engine. It captures mesh-shader outputs into on-chip staging SRAM, drains them in API order and writes vertex records to up to four memory buffers over AXI4, emulating legacy transform feedback. It is built in ASAP7 at 1.125 GHz as a top level with four slice partitions (six SRAMs each) and one packer partition. Stepping B0 changes the packer's overflow rule and adds an overflow status bit in metal only.

![Top level, final layout](doc/images/xfb_top_final.png)

The top level's final layout (run r26), fill cells left out: slices 0 and 1 on the north row, 2 and 3 below, the packer as the east column, and the top's own logic in the south strip, the row channel and the west column. Each level's picture after detailed placement and after its final stage is in `doc/images`.

**Status: not signed off; release 1.0 is not declared.** The top now meets its die-area goal: with a 31 um strip its die is 371.088 x 247.320 um (91,777 um2, at most 92,000), once each result bit's packer input register stands beside the east pair's register so that the bit crosses the strip east of the slices once (r26, commits 1c756a9 and 57442a6). It routes with no violation, and its whole sign-off run (`--record`, r26) passes 28 checks, among them hold (+10.1 ps), slew, IR drop (0.75% on VDD, 1.27% on VSS), DRC, LVS, levels and the goals, but ends `SIGNOFF FAIL` on setup: 11 endpoints at SS in functional mode, the scan inputs into slice 1 and the AXI inputs into the packer, miss by up to 29.1 ps, where the flow's own extraction read -5.9 ps. That miss stands in `signoff/pending` with its figure. On the same layout the B0 top ECO is equivalent to the patched RTL and equal to A0 through M1, and its whole run (`--record`, r26) is `SIGNOFF OPEN` with 28 checks passed, frozen, levels, routing, DRC and the goals among them, open only on the same setup miss. On this layout the project's own checks find flat skew at 66.5 ps at SS (48.2 ps at FF) and every partition input within its minimum input delay, both met now, flat setup 15.5 ps short on 7 of the same port paths, idle power at 14.57%, and the packer's one thin spare region. The slice and the packer are r17's layouts and unchanged: they and their B0 configurations gave `SIGNOFF PASS` in the last `make signoff` from a clean checkout (r25, commit 980dfb2, 3 hours 40 minutes), which ran before this top. See "Open items".

**RTL freeze.** The RTL is frozen at commit 5097e75 (the select pipeline's simulation-only block merged into its checks; the last change to the synthesized logic is c09d197). From here on an RTL change needs a reason from a report, a review or a failing test, written in its commit. The outlines are in "Outlines".

## Targets and results

Figures come from the run and commit named beside them (records in `runs/`), with `CAPTURE_DWORDS` = 6. Layout figures rest on the SRAMs' typical-only timing view with a 10% derate and are estimates. Top-level figures from r12 are on the old floor plan (412.99 x 275.40 um) and the old partitions; those of r21 to r25 are on the 45 um strip's floor plan (392.256 x 261.360 um), and r26's layout (371.088 x 247.320 um) is the current top.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Drain rate, workload run | at most 1,005 cycles per 1,000 triangles | 1,000 | r17 (packer sign-off bench), 0820b3f |
| End descriptor to first W beat | at most 16 cycles | 12 (worst of all bench runs) | r17 (packer sign-off bench), 0820b3f |
| Setup at SS, slice / packer | met | +44.9 / +12.9 ps (sign-off) | r17, 0820b3f |
| Hold, slice / packer | met | +19.1 / +4.0 ps (sign-off) | r17, 0820b3f |
| Setup and hold at the top, sign-off | met in both modes at SS, TT and FF | hold +10.1 ps; setup met in shift mode and at TT and FF, but -29.1 ps at SS in functional mode on 11 input-port endpoints (r24, on the 45 um strip: setup +5.5 ps, hold +3.4 ps) | r26, 57442a6 |
| Slew, capacitance and fanout at the top | within the libraries' limits | met in both modes at SS, TT and FF; worst slew 287.7 ps at SS against 320 ps | r26, 57442a6 |
| Flat timing across the hierarchy | met in both modes at SS and FF | setup -15.5 ps at SS in functional mode (7 ends: scan_in[6] into slice 1, the AXI inputs into the packer), met in shift; hold met (+10.1 ps at FF); every partition input within its minimum input delay | own check, r26, 57442a6 |
| Append-loop setup slack | at least 250 ps after routing | 261.7 ps on the loop in A0 and 51.5 ps after change 1 in B0; the worst paths entering it keep 87.7 and 68.4 ps | r19 |
| Fabric skew across the hierarchy | at most 100 ps | 66.5 ps at SS, 48.2 ps at FF (r24: 160.1 ps at SS) | own check, r26, 57442a6 |
| Static IR drop | top 2.0%, each partition 0.5% | slice 0.34%, packer 0.38% (sign-off, r17); top 0.75% (VDD) and 1.27% (VSS) (sign-off) | r17; r26, 57442a6 |
| Die area, slice | at most 12,300 um2 | 11,566 um2 (115.776 x 99.900 um) | r17, 0820b3f |
| Die area, packer | 16,500 to 18,300 um2 | 16,552 um2 (78.192 x 211.680 um) | r17, 0820b3f |
| Die area, top | at most 92,000 um2 | 91,777 um2 (371.088 x 247.320 um), a 31 um strip (r24: 102,520 um2 with a 45 um strip) | r26, 57442a6 |
| DRC and router violations | none | slice and packer 0 (sign-off); top 0 (sign-off routing and DRC checks) | r17; r26, 57442a6 |
| Cells as placed, all levels | about 105,000 | at placement: 4 x 11,359 + 41,438 + 28,872 = 115,746 (after routing: slice 13,859, packer 49,263, top 32,447) | r17; r26 |
| SLVT share per level | at most 25% | slice 0.0%, packer 0.4%, top 0.0% | own check, r26, 57442a6 |
| Idle standard-cell power | at most 15% of full load | 14.57% (idle 3.35 mW of full 23.01 mW at TT, all levels) | own check, r26, 57442a6 |
| Utilization, slice | 52% | 50.9% at placement, 57.6% after routing | r17 |
| Utilization, packer | 50% | 47.5% at placement, 52.0% after routing | r17 |
| Channels between partitions | at most 12 um | 11.66 um (packer channel), 11.84 um (row channel), 2.16 um (slice gap) | r17 |
| Top outline | 3:2, wider than tall | 371.088 x 247.320 um (1.500) | r26 |
| Spares | 2% of each level's instances, spread evenly | slice 2.19%, packer 2.37%, top 4.24%, every spare flop on a clock leaf and a chain; spread met in the slice and the top, packer region r3c3 at 0.49 of its share (at least 0.5) | own check, r26, 57442a6 |
| Coverage, lines and branches | at least 90% | 100% lines at every level; branches 100% (slice), 99.5% (packer), 99.6% (top) | CI, 49b7b07 |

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

- The top misses setup by 29.1 ps at SS in functional mode on 11 input-port endpoints: `scan_in[4]` to `[6]` into slice 1 and the AXI inputs into the packer (r26). The flow's own extraction reads the top's 790 ps clock tree about 30 ps shorter against the partitions' clock pins than sign-off does, so its ECO stage saw -5.9 ps there and added no clock delay cell. The packer's AXI outputs keep 95.8 ps, so its clock can come later; slice 1's outputs to the pair registers keep nothing (-0.7 ps in flat timing), so its clock cannot until they do. Flat timing misses by 15.5 ps on 7 of the same paths.
- The die-area goal is met by the 31 um strip (91,777 um2, r26). A 30 um strip did not route in r17, where each result bit crossed the strip east of the slices twice; r26 moved each bit's packer input register beside the east pair's register, flattened the write queue's grid, and bounded each clock tree stage at 100 um of wire.
- The own checks on r26's layout: flat skew 66.5 ps at SS and 48.2 ps at FF, every partition input within its minimum input delay, idle power 14.57%, scan flush, four-state reset, SLVT and spares pass; the packer's spare region r3c3 still holds 0.49 of its share.
- No path that enters the packer's append loop from outside it keeps the 250 ps reserve (87.7 ps from other registers and 68.4 ps from inputs in r19). Change 1 leaves the paths from registers as they are and takes 7.5 to 13.6 ps from the `rst_n` paths by load (r19, Timing constraints).
- Stepping B0: every tied spare pin has a via and a stub of its own in A0 (r19). Change 1 on the packer and change 2 on the top are each equivalent to the patched RTL and equal A0 through M1 (r23; the top's again on r26's layout, where the ECO now takes one more spare inverter, 6a3b4b9). The B0 packer and the slice in the B0 copy pass their whole sign-off (r25), and the slice's B0 configuration passes `--release` from the B0 copy (r26); the B0 packer's `--release` run is not made. The B0 top's whole run on r26's layout is `SIGNOFF OPEN` with 28 checks passed, among them frozen (7 of 7), levels, routing and DRC, and misses only A0's setup at SS (r26); the ECO now also routes again the two nets outside the change that its first routing left in a spacing violation (95276d8).
- `make signoff` (r25) ran end to end on 980dfb2, before r24 and r26; the run that release 1.0 needs is one on the final layouts in which every configuration gives `SIGNOFF PASS`, and the top's setup miss stands in its way.
- `make handoff` built both steppings' views from r26's top (13 files each, both SDCs of each passing their check); neither top is signed off.
- The sign-off command does not trace scan chains; `checks/` holds the project's own scan flush, four-state reset, SLVT, spare, power, flat timing and skew, floorplan and stage checks, each seen to fail on the damaged inputs in `tests/cases/`. See `doc/verification.rst` for the bench's known limits and the mutants that survive.
