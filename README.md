# Lleida-XFB: transform-feedback capture unit

Lleida-XFB is the transform-feedback capture unit of a mesh-shading GPU, one per geometry engine. It captures mesh-shader outputs into on-chip staging SRAM, drains them in API order and writes vertex records to up to four memory buffers over AXI4, emulating legacy transform feedback. It is built in ASAP7 at 1.125 GHz as a top level with four slice partitions (six SRAMs each) and one packer partition. Stepping B0 changes the packer's overflow rule and adds an overflow status bit in metal only.

![Top level after placement](doc/images/xfb_top.png)

The top level after detailed placement (run r11): slices 0 and 1 on the north row, 2 and 3 below, the packer as the east column and the top's own logic in the south strip.

**Status: not signed off.** Both partitions pass the sign-off command whole (run r10, `SIGNOFF PASS` at both levels, and again on the GDS that the top reads). The top has been taken through its first pass to GDS with its timing and routing misses, and its sign-off run is on record in r11. Every miss stands in `signoff/pending` with its figure. See "Open items".

The RTL is not frozen yet: the first full pass (r11) calls for one more change, an early-enabled clock gate on the top's select pipeline for the idle power target (see "Open items").

## Targets and results

Figures come from the run named beside them (records in `runs/`), with `CAPTURE_DWORDS` = 6. Layout figures rest on the SRAMs' typical-only timing view with a 10% derate and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Drain rate, workload run | at most 1,005 cycles per 1,000 triangles | 1,000 | r10 (bench `+test=workload`) |
| End descriptor to first W beat | at most 16 cycles | 15 (worst of all runs) | r10 (bench) |
| Setup at SS, slice / packer | met | +38.4 / +19.1 ps, sign-off | r10 |
| Hold at SS and FF, slice / packer | met | +19.7 / +10.8 ps (FF), sign-off | r10 |
| Setup and hold at the top, sign-off | met | setup -109.8 ps at SS (307 of 13,289 endpoints), hold +39.1 / +7.9 ps at SS / FF | r11 |
| Flat timing across the hierarchy | met in both modes at SS and FF | func setup -106.6 ps at SS (1,115 endpoints); func hold +35.3 / +4.8 ps; shift met at SS and FF | r11 |
| Append-loop setup slack | at least 250 ps after routing | 264.6 ps on the loop; two paths entering it from outside keep 101.9 and 23.0 ps | r08, r10 |
| Fabric skew across the hierarchy | at most 100 ps | 231.0 ps at SS, 170.2 ps at FF (80 ps without the gated port registers beside slice 1) | r11 |
| Static IR drop | top 1.5%, each partition 1.0% | slice 0.27%, packer 0.10%, top 0.68% (VDD) and 0.46% (VSS) | r10, r11 |
| DRC and router violations | none | 0 at every level (the top's DRC on 236 of its 1,176 windows, as the sign-off command samples them) | r10, r11 |
| Cells as placed, all levels | about 105,000 | 161,787 after routing (4 x 14,707 + 50,244 + 52,715 in the top, whose count doubled in repair); 112,566 at first placement | r03, r10, r11 |
| SLVT share per level | at most 25% | slice 0.0%, packer 0.4%, top 0.0% | own check, r10, r11 |
| Idle standard-cell power | at most 15% of full load | 26.7% (7.43 of 27.80 mW at TT, all levels) | own check, r11 |
| Utilization, slice | 52% | 33.3% after routing (macro-bound, in `signoff/pending`) | r10 |
| Utilization, packer | 50% | 49.9% at placement, 55.5% after routing | r10 |
| Channels between partitions | at most 12 um | 11.66 um (packer channel), 11.88 um (row channel) | r11 |
| Top outline | 3:2, wider than tall | 412.99 x 275.40 um (1.4996) | r11 |
| Spares | 2% of each level's instances | slice 2.12%, packer 2.31%, top 1.17% | own check, r10, r11 |
| Coverage, lines and branches | at least 90% | 100% lines at every level; branches 100% (slice), 99.5% (packer), 99.8% (top) | CI, r10 |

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
| `make eq-LEVEL` | equivalence of a netlist with the RTL |
| `make check-own` | scan flush, four-state reset, SLVT share and spares on the final databases |
| `make check-flat-timing`, `make check-flat-skew` | flat timing and skew across the hierarchy |
| `make check-power` | idle against full-load standard-cell power over all levels |
| `make check-floorplan-LEVEL` | the floorplan and scan check of a placed level |
| `make formal-packer` | proof of the packer's write queue order |
| `make pictures` | copies the layout pictures into `doc/images` |

`build/` holds every result and can be a link to a cache folder. A stage is redone when the content of one of its sources changes, not its date, so a fresh checkout over a cached build redoes nothing. One make command rebuilds every result from the committed files.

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

- The top misses setup at SS by about 110 ps (sign-off -109.8 ps, flat -106.6 ps) and fabric skew across the hierarchy (231 ps at SS, 170 ps at FF, against 100 ps). Both come from the top's port registers beside slice 1, whose inferred clock gate's subtree spans the row channel and arrives up to 200 ps late, and from the long paths from the ingress to the row channel (r11). The same subtree breaks the clock slew limit on five buffers.
- Idle standard-cell power is 26.7% of full load over all levels (7.43 of 27.80 mW at TT), against 15%. The partitions idle at 3.3% (slice) and 5.0% (packer), but the top idles at 6.85 mW of its 12.80 mW: its clock tree takes 3.4 mW and the select pipeline's registers 1.8 mW. Their load enables come from the slices' result ports, too late for a clock gate, so synthesis keeps multiplexers and the registers are clocked in every cycle. A clock gate with an early registered enable, for example from the sequencer's drain state, is the last RTL change before freeze.
- The final top netlist fails one gate-level run (`+test=apb`) from every start. During the bench's scan shifts the top's chains drive random values into the slices' reset and control inputs, while the slices, simulated as RTL, do not shift, and a slice protocol assertion fires. The slices' assertions must be off while `scan_en` is high, a simulation-only RTL change that goes with the idle-power change.
- The top's spares are 1.17% of its final instances against 2%, because repair after routing doubled its instance count.
- The slice's utilization is 33.3% against 52%, because its six SRAMs set the outline, and one region of its spare grid holds 0.45 of its share of spares.
- Two paths that enter the packer's append loop from outside it keep less than the 250 ps reserve (101.9 ps and 23.0 ps); change 1 of B0 does not lengthen them (`doc/constraints.rst`).
- Stepping B0: the RTL and testbench patches, the packer's trial ECO (r09) and its targets are in `eco/`, and `make signoff` runs them. The top's ECO for change 2 is not written yet, so `make signoff` reports that step as failed. The trial ECO's B0 append loop keeps 31.6 ps, and sign-off's frozen check fails on 24 vias onto the rewired spare pins, although the M1 mask is unchanged.
- `make signoff` has not yet been run end to end from a clean checkout. Its steps were run one by one for r10 and r11 (the partitions' and the top's layouts, the three whole sign-off runs and the own checks), but not the B0 steps.
- The sign-off command does not trace scan chains; `checks/` holds the project's own scan flush, four-state reset, SLVT, spare, power, flat timing and skew, floorplan and stage checks, each seen to fail on the damaged inputs in `tests/cases/`. See `doc/verification.rst` for the bench's known limits and the mutants that survive.
