r11: first pass of the top to GDS and sign-off
==============================================

The top was taken from its floor plan through clock tree, routing and extraction to a GDS that holds the partitions' own layouts (``make final-xfb_top``, 8 threads, on the r10 partitions), then run whole through the sign-off command with ``--record``, and through the project's flat timing, flat skew, scan, reset, SLVT, spare and power checks. It routes with no router violation, meets hold everywhere and misses setup by about 110 ps on the north slices' port registers and the select pipeline. Every miss below stands in ``signoff/pending``.

Clock tree
----------

The partitions' clock pins are sinks whose insertion delay comes from their timing views (packer 419 to 493 ps, slice 314 to 343 ps at SS), so the top's tree reaches the packer first (259 ps) and the slices at 374 to 395 ps. After the tree the flow saw its top registers at 657 to 715 ps, the partitions' registers at about 690 to 745 ps.

Global routing took the tree's long nets onto M2 to M4, and the latency of the select pipeline's registers rose from about 700 to 1,700 ps, so that setup slack fell to -796 ps and hold to -583 ps. Routing the clock nets on M5 to M7 only (``CLOCK_ROUTING_LAYERS``) brought the same launch point from 887 to 737 ps.

Routing
-------

Global routing leaves 2 to 4 gcells over capacity by one track, at the partitions' edges beside the packer channel, and no further iteration removes them. The stage now lets up to eight such gcells through to the detailed router. The routed-timing gate read the first path group's slack rather than the worst one's (it printed +362 ps for a route that missed by 182 ps). It now reads the worst, and lets this first pass through with its misses (setup -182.5 ps, hold -92.0 ps on global routes).

The first detailed route ran 53 minutes and eight iterations and still held about 2,300 violations, 1,340 of them shorts on M7 over the south slices, which carry the north slices' buses. It was stopped. With the router capped at six iterations it ended at 2,482 violations, and the repair on extracted wires, which routes its changes again, ended at 0. The route stage took 41 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global routes
     - Final, flow's report
     - Sign-off
     - Flat, own check
   * - Setup at SS
     - -182.5 ps
     - -106.5 ps
     - -109.8 ps, 307 of 13,289 endpoints
     - -106.6 ps, 1,115 endpoints, TNS -31.5 ns
   * - Hold at SS / FF
     - -92.0 ps (FF)
     - +38.0 / +14.5 ps
     - +39.1 / +7.9 ps
     - +35.3 / +4.8 ps
   * - Router violations
     - 2 gcells over
     - 0
     - 0 (routing check passes)
     -
   * - Skew of clk, all levels
     -
     -
     -
     - 231.0 ps at SS, 170.2 ps at FF

Flat clock arrival at SS, late, by scope (``make check-flat-skew``)::

    Scope          Pins   Min/ps  Mean/ps   Max/ps  Latest pin
    top            4745    698.4    719.7    892.0  g_slice_port[1].u_port.wr_data[1]$_DFFE_PP_/CLK
    u_slice0       2558    671.2    689.5    698.3  u_slice0/g_bank[2].u_vertex.read_data[198]$_DFFE_PP_/CLK
    u_slice1       2558    668.3    686.6    695.4  u_slice1/g_bank[2].u_vertex.read_data[198]$_DFFE_PP_/CLK
    u_slice2       2558    713.8    732.2    741.0  u_slice2/g_bank[2].u_vertex.read_data[198]$_DFFE_PP_/CLK
    u_slice3       2558    661.0    679.3    688.1  u_slice3/g_bank[2].u_vertex.read_data[198]$_DFFE_PP_/CLK
    u_packer      11157    678.6    697.3    713.2  u_packer/u_egress.w_data[224]$_DFFE_PP_/CLK
    SRAM clock pins: 24, 674.8 to 730.7 ps

Diagnosis
---------

The partitions and most of the top agree within 80 ps (661 to 741 ps). The outliers are the top's port registers beside slice 1 in the row channel. Synthesis gives each slice port's write-data bank one inferred clock gate, which the placer leaves in the strip, while the registers are moved beside the slice's pins, across the whole 156 um of its south edge. The gate's subtree then runs about 100 um north and 150 um along the channel, and its five leaf buffers see 380 to 400 ps of slew (sign-off's limit is 320 ps) and arrive up to 892 ps. The same registers launch the slice's control inputs (``arm``, ``go``) 200 ps after the slice's own tree, which is the worst setup path, and capture the write data late from the ingress.

Sign-off lines::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 5 pins over; worst clkbuf_leaf_3__08126_/A 0.4019 ns (at most 0.32), clkbuf_leaf_4__08126_/A 0.4019 ns (at most 0.32)
    FAIL  slack        34 of 36 items passed
            fail setup/func/SS: -0.10976 ns (at least 0), g_slice_port[1].u_port.arm$_DFFE_PP_/QN to u_slice1/arm; 307 of 13289 endpoints miss, by 7.721 ns in all
            fail output_setup/func/SS: -0.013996 ns (at least 0), u_slice1/scan_out[3] to scan_out[7]; 1 of 674 endpoints miss, by 0.014 ns in all
    FAIL  crossings    7 of 8 items passed
            fail other/u_apb_regs.buffer_active: ... matches no crossing that an earlier entry has not taken

The verdict was ``SIGNOFF FAIL xfb_top (not signed off): 23 passed; failed: gatesim, crossings, slack, clocks, electrical, levels``. DRC passed on the 236 of 1,176 windows that the command samples, and LVS traced every wire to the cells' pins. The levels check found no partition run on the GDS that the top read, because the GDS writer stamped the time into every file, so two builds of the same partition differed. The writer no longer does. Both partitions were run whole again on the rebuilt GDS (``SIGNOFF PASS``, 28 and 27 checks), and ``signoff run signoff/xfb_top.toml --only levels`` then passed 2 of 2 items.

Two ideas were tried on a copy of the placement and judged at global routing, and neither was kept. Moving every clock gate to the centre of its registers after the input registers move brought the worst of those registers from 954 to 825 ps, but setup still missed by 151 ps. Letting the tree builder copy clock gates made the same register later (1,117 ps).

The gate-level failure (``gatesim``, ``+test=apb`` on the final netlist from every start) was traced with a probe bound to the slices: during the bench's 64 scan shifts, ``rst_n``, ``wr_valid``, ``arm`` and ``go`` of slice 2 rise together at 40,413 ns, because the top's chains shift random values into the registers that drive them, while the slices, simulated as RTL, do not shift. The slice's ``write_before_arm`` assertion then fires. The slices' protocol checks must be off while ``scan_en`` is high.

The crossings failure is a configuration fault: the shift-mode entry for the configuration registers names paths that the sign-off command no longer searches in shift mode. The entry was removed after this run, and ``signoff run signoff/xfb_top.toml --only crossings`` then passed 7 of 7 items.

Own checks
----------

- Scan flush of the top's netlist: 25 chains, 20 of them through the partitions' pins, 5,372 top scan flops flushed.
- Four-state reset: no control output or partition port unknown after either reset.
- SLVT share: 0.0% of the top's cells.
- Spares: 616 spare cells are 1.17% of the top's final 52,720 instances, against 2%. They were sized at 2.4% of the cells at global placement (26,141), and repair on the routed top then doubled the instance count.
- Flat timing: setup at SS misses as above. Hold at SS and FF, and both corners in shift mode, pass.
- Flat skew: 231.0 ps at SS and 170.2 ps at FF against 100 ps.
- Idle against full-load power (``make check-power``, TT): idle 7.43 mW = 6.85 (top) + 4 x 0.079 (slice) + 0.264 (packer), full 27.80 mW = 12.80 + 4 x 2.44 + 5.26, so 26.7% against 15%.

Next pass
---------

- Give each slice port's register bank a local clock: place its gate beside the registers and bound the gated subtree, or let synthesis split the gate by bank segment. Without the outliers the arrival spread is 80 ps.
- Size the top's spares from its final instance count.
- Relieve M7 over the south slices, where the first detailed route left its shorts.
- Give the select pipeline's registers a clock gate with an early registered enable. Their load enables come from the slices' result ports, too late for a gate, so synthesis keeps multiplexers, and at idle they take 1.8 mW and the top's clock tree 3.4 mW of the top's 6.85 mW (the idle share over all levels is 26.7%).
