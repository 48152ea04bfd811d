r07: first routed packer and its sign-off run
=============================================

The packer went through the same stages as the slice in r06 (``make final-xfb_packer``), with the append-loop bounds of r04, and the sign-off command ran on it whole. After routing the flow's own report read, at the slow and fast corners::

    slow     setup WNS   -10.4 TNS     -74.9  hold WNS    22.7
    fast     setup WNS   161.3 TNS       0.0  hold WNS     3.1

The sign-off timing, on parasitics that it extracts itself, found setup met:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, functional mode, SS / TT / FF
     - +23.8 / +125 / +182 ps
   * - Hold slack, functional mode, SS / TT / FF
     - +16.6 / +11.9 / +6.4 ps
   * - Clock latency and skew at SS
     - 347 ps, 21.0 ps
   * - Static IR drop
     - 0.14% (1.0 mV), limit 1.0%
   * - Power in the workload run
     - 5.2 mW
   * - Router violations, DRC
     - 0, 0
   * - Coverage, lines and branches
     - 100%, 99.5%
   * - Mutants, all and control
     - 96.7%, 90%
   * - Die, placed cells, utilization reported by sign-off
     - 79.1 x 198.7 um, 47,555 cells, 54.6% (cells, taps and macros over the core)

Three checks failed:

::

    gatesim  final/test=apb,seed=10 fails from seed1, seed2, seed3, ones: BENCH FAIL at 40413.3 ns:
             during rst_n: sw_ready 0 wgd_ready 0 axi_awvalid 1 axi_wvalid 1 axi_bready 1 must all be 0
    equiv    94 of 11143 registers' next states are undecided: spare_0_7, spare_100_7 ...
    record   runs/signoff.csv has no row for xfb_packer

- The APB run enters scan shift under reset. In the routed netlist the flops then load from their chains, and the bench judged the outputs before the reset had acted again. The bench now restarts its count of reset edges when shift ends. The RTL and the synthesized netlist passed, since neither has scan muxes. With the bench fixed, ``signoff run --only gatesim`` on the same routed packer passed 24 of 24 items (1,108 s).
- The undecided registers are spare flops behind inferred clock gates, as in r06, which the spare placement no longer does.
- The append loop's slack after routing is not yet reported apart from the whole packer's; it is the next measurement.

Not run again after these fixes: the routed layouts were made before the spare and scan-enable changes of the same session and must be rebuilt.
