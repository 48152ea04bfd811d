# Lleida-XFB: transform-feedback capture unit

Lleida-XFB is the transform-feedback capture unit of a mesh-shading GPU, one per geometry engine. It captures mesh-shader outputs into on-chip staging SRAM, drains them in API order and writes vertex records to up to four memory buffers over AXI4, emulating legacy transform feedback. It is built in ASAP7 at 1.125 GHz as a top level with four slice partitions (six SRAMs each) and one packer partition. Stepping B0 changes the packer's overflow rule and adds an overflow status bit in metal only.

![Top level after placement](doc/images/xfb_top.png)

The top level after detailed placement (run r03): slices 0 and 1 on the north row, 2 and 3 below, the packer as the east column and the top's own logic in the south strip.

**Status: not signed off.** The RTL, testbench, constraints and the flow through detailed placement exist for every level. Clock trees, routing, GDS and the full sign-off runs are not done yet; see "Open items".

## Targets and results

Figures come from the run named beside them (records in `runs/`) at commit 26a71b3 or later, with `CAPTURE_DWORDS` = 6.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Drain rate, workload run | at most 1,005 cycles per 1,000 triangles | 1,000 | bench `+test=workload` |
| End descriptor to first W beat | at most 16 cycles | 15 (worst of all runs) | bench `+test=latency`, `+test=conflicts` |
| Setup at SS after placement, slice / packer / top | no worse than -44 ps at this stage, 0 at sign-off | +63.7 / +27.4 / +73.8 ps | r03 |
| Append-loop setup slack after routing | at least 250 ps | 33 ps at placement, not yet constrained | r03 |
| Cells as placed, all levels | about 105,000 | 112,566 | r03 |
| SLVT share per level | at most 25% | slice 1.0%, packer 1.5%, top 0.6% (synthesis) | r03 |
| Utilization, slice | 52% | 28.7% (macro-bound) | r03 |
| Utilization, packer | 50% | 50.0% | r03 |
| Channels between partitions | at most 12 um | 11.99 um | r03 |
| Top outline | 3:2, wider than tall | 412.6 x 275.4 um (1.498) | r03 |
| Spares | 2% of each level's instances | 2.0% at every level | r03 |
| Hold, skew, idle power, IR drop, DRC, LVS | see the specification | not measured yet | |

## Using the repository

The project needs the installed tools named in `tools/README.rst` (synthesis, place and route, simulation and equivalence), Verilator, OpenROAD, and the `signoff` command, which is the project's sign-off. The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs:

    make ci

It runs the testbench at every level as sign-off runs it (`signoff run --only lock,design,bench`), the slice through global placement with its stage checks, the equivalence check of the slice, an early sign-off of every level and the project's floorplan and scan checks. Other targets:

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

- Clock trees, routing, GDS, timing views of the partitions and full sign-off runs at every level and mode.
- The append loop needs a constraint to keep 250 ps of setup slack for the stepping-B0 change.
- The slice's utilization is 28.7% against 52%, because its six SRAMs set the outline (`signoff/pending`).
- Mutant survivors need better tests; scan shift is not simulated yet.
