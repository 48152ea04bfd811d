r06: first routed slice and its sign-off run
============================================

The slice went from detailed placement through the clock tree, global and detailed routing, GDS and its timing views (``make final-xfb_slice``), and the sign-off command ran on it whole (``signoff run signoff/xfb_slice.toml``). Stage times on 8 threads: clock tree 12 s, routing 19 s, final database 4 s, GDS 4 s, each timing view about 13 s.

Every check passed except three:

::

    gatesim  fail   %Error: xfb_sequencer.sv:202: Assertion failed in xfb_tb.dut.u_sequencer.free_in_order
                    (at time 0, from random start states seed1 and seed2)
    equiv    error  8 of 2536 registers' next states are undecided: spare_0_7, spare_12_7, spare_18_7 ...
    record   error  runs/signoff.csv has no row for xfb_slice

- The sequencer's assertions ran before any reset had acted, from a random start. They now wait for the reset, as the other units' checks do.
- The eight undecided registers were spare flops hung on clock leaves behind inferred clock gates, where their value stays unknown. Spare flops now take only leaves that no inferred gate drives; the equivalence check then passed 6 of 6 on the slice's placement.
- The record row is written by the next whole run with ``--record``.

Figures of this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, functional mode, SS / TT / FF
     - +57 / +223 / +314 ps
   * - Hold slack, functional mode, SS / TT / FF
     - +48 / +29 / +16 ps
   * - Clock latency and skew at SS
     - 301 ps, 20.7 ps
   * - Clock slew at TT
     - 43 ps
   * - Static IR drop
     - 0.27% (1.9 mV), limit 1.0%
   * - Power in the workload run
     - 32.3 mW, of which 29.9 mW in the SRAMs
   * - Router violations, DRC
     - 0, 0
   * - Coverage, lines and branches
     - 100%, 100%
   * - Mutants, all and control
     - 93%, 100%
   * - Placed cells, utilization of the core minus macros
     - 13,813 cells, 2,178 um2 of standard cells

The slice's SRAM macros have a typical view only; the timing figures rest on it with its 10% derate and are estimates. The drop uses the planned 4 mW and 2 mW per SRAM.
