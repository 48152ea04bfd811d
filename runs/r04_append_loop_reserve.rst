r04: append-loop reserve for stepping B0
========================================

Stepping B0's change 1 adds about 20 gates and a flop to the packer's append loop from spare cells, about 150 to 200 ps at the slow corner. The A0 loop must therefore keep 250 ps of setup slack after routing. In r03 nothing bounded the loop, and synthesis and placement spent its margin on area:

::

    33.4  u_append.beat[33]  (from u_config.record_length[4])

The loop's registers are ``beat``, ``low``, ``room``, ``fits``, ``stopped_q``, ``may_issue`` and ``may_place`` in ``u_append`` (282 flops), fed in the same cycle by ``receive`` and ``record_length`` in ``u_config``. The fit decision also reaches the pass register and the input queue in one cycle, with 112 to 211 ps of slack in r03, so the change would break those paths too.

The fix is two functional-mode bounds in the packer's constraints, of the period less 250 ps: from the loop and its configuration registers to the loop, and from the fit decision to every register. The timer takes the setup uncertainty off a maximum delay as it does off the period, so slack against the clock is slack against the bound plus 250 ps.

.. list-table::
   :header-rows: 1

   * - Figure, after placement, against the clock
     - r03
     - r04
   * - Into the loop registers
     - 33.4 ps
     - 273.8 ps
   * - Fit decision to any register
     - 111.9 ps
     - 285.0 ps
   * - Packer WNS (against the bound in r04)
     - 27.4 ps
     - 23.8 ps
   * - Cells, utilization
     - 42,025, 50.0%
     - 42,651, 50.1%

With the bounds, synthesis holds 574 more register bits by a multiplexer instead of a clock gate, which adds to the packer's idle power by an amount not measured yet. The slack after routing and the trial B0 ECO are not run.
