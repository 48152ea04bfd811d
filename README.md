# Lleida-XFB: transform-feedback capture unit

Lleida-XFB is the transform-feedback capture unit of a mesh-shading GPU, one per geometry engine. It captures mesh-shader outputs into on-chip staging SRAM, drains them in API order and writes vertex records to up to four memory buffers over AXI4, emulating legacy transform feedback. It is built in ASAP7 at 1.125 GHz as a top level with four slice partitions (six SRAMs each) and one packer partition. Stepping B0 changes the packer's overflow rule and adds an overflow status bit in metal only.

![Top level after placement](doc/images/xfb_top.png)

The top level after detailed placement (run r03): slices 0 and 1 on the north row, 2 and 3 below, the packer as the east column and the top's own logic in the south strip.

**Status: not signed off.** The RTL, testbench, constraints and the flow exist for every level. Both partitions have been routed to GDS with timing views and run through the sign-off command whole (runs r06 and r07); the top is placed but not yet routed. See "Open items".

## Targets and results

Figures come from the run named beside them (records in `runs/`), with `CAPTURE_DWORDS` = 6. Layout figures of r06 and r07 rest on the SRAMs' typical-only timing view with a 10% derate and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Drain rate, workload run | at most 1,005 cycles per 1,000 triangles | 1,000 | bench `+test=workload` |
| End descriptor to first W beat | at most 16 cycles | 15 (worst of all runs) | bench `+test=latency`, `+test=conflicts` |
| Setup at SS, slice / packer | met | +57 / +24 ps, routed and extracted | r06, r07 |
| Hold at SS and FF, slice / packer | met | +16 / +6.4 ps (FF) | r06, r07 |
| Setup at SS, top | met | +73.8 ps after placement, ideal clocks | r03 |
| Append-loop setup slack | at least 250 ps after routing | 273.8 ps after placement; after routing not yet reported | r04 |
| Skew inside a partition | part of 100 ps across the hierarchy | slice 20.7 ps, packer 21.0 ps; across the hierarchy not measured | r06, r07 |
| Static IR drop inside a partition | at most 1.0% | slice 0.27%, packer 0.14% | r06, r07 |
| DRC, router violations | none | 0 at both partitions | r06, r07 |
| Cells as placed, all levels | about 105,000 | 112,566 | r03 |
| SLVT share per level | at most 25% | slice 0.0%, packer 0.2%, top 0.1% | own check |
| Utilization, slice | 52% | 29.0% (macro-bound, listed in `signoff/pending`) | own check |
| Utilization, packer | 50% | 49.9% | own check |
| Channels between partitions | at most 12 um | 11.99 um | r03 |
| Top outline | 3:2, wider than tall | 412.6 x 275.4 um (1.498) | r03 |
| Spares | 2% of each level's instances | 1.4 to 1.8% in r06 and r07; now sized at 3% of the partitions' cells at global placement, not yet rebuilt | own check |
| Coverage, lines and branches | at least 90% | slice 100 / 100%, packer 100 / 99.5% | r06, r07 |
| Idle power, skew and timing across the hierarchy, top IR drop, top DRC and LVS | see the specification | not measured yet | |

## Using the repository

The project needs the installed tools named in `tools/README.rst` (synthesis, place and route, simulation and equivalence), Verilator, OpenROAD, and the `signoff` command, which is the project's sign-off. The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs:

    make ci

It runs the testbench and its mutants at every level as sign-off runs them (`signoff run --only lock,design,bench,mutants`), the slice through global placement with its stage checks, the equivalence check of the slice, an early sign-off of every level and the project's floorplan and scan checks. Other targets:

| Command | What it does |
|---|---|
| `make lint` | Verilator lint of the whole RTL |
| `make synth-LEVEL` | synthesis of `xfb_slice`, `xfb_packer` or `xfb_top` |
| `make place-LEVEL` | floorplan, power grid, placement, scan and spares, and a picture |
| `make eq-LEVEL` | equivalence of a netlist with the RTL |
| `make check-floorplan-LEVEL` | the floorplan and scan check of a placed level |
| `make pictures` | copies the layout pictures into `doc/images` |

`build/` holds every result and can be a link to a cache folder; one make command rebuilds it from the committed files.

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

- The top level is placed only: its clock tree, routing, GDS and sign-off run, flat timing across the hierarchy, skew across the hierarchy and idle power are still to do.
- The partitions' layouts must be rebuilt after the last changes of the scan enables and spares, and run through the sign-off command again with `--record`.
- The slice's utilization is 29.0% against 52%, because its six SRAMs set the outline (`signoff/pending`).
- Stepping B0: the RTL and testbench patches and the trial ECO on the routed packer are in progress under `eco/` and not yet part of the build.
- The sign-off command does not trace scan chains; `checks/` holds the project's own scan flush, four-state reset, SLVT, spare, floorplan and stage checks. See `doc/verification.rst` for the bench's known limits and the mutants that survive.
