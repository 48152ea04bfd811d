r05: random-seed sweep of the testbench
=======================================

The mixed run ``+test=random`` was run with seeds 20 to 79 on the bench binary that the sign-off command builds. Four seeds failed:

::

    seed 39: BENCH FAIL at 2083.7 ns, cycle 2346: AXI writes or counters differ from the model:
             buffer 1 write 38 expected but never seen: addr 0x49df7ce840 mask 00cc
    seed 56: ... buffer 1 write 43 expected but never seen: addr 0x54ea0ce040 mask 0020
    seed 71: ... buffer 0 write 37 expected but never seen: addr 0x38c19dc580 mask 0001
    seed 77: BENCH FAIL at 202938.6 ns: no quiet point after 100000 cycles

In seeds 39, 56 and 71 the "missing" flush did arrive, with the expected address and strobes, 8 to 186 cycles after the bench had checked. The bench judged the drain finished after three cycles per triangle and 60 cycles more, which leaves out the packer's passes when records touch several beats or buffers, and the cycles under hold and refused beats. The design ran one cycle per triangle plus one per conflict in the slices and one pass per beat in the packer, as the Interface document states. In seed 77 the L2 was ready in 4.6% of the cycles and the design wrote in every open cycle but 61, and the bench's fixed wait ran out 77 cycles after the last write.

The bench now counts the packer's passes per triangle and each refused beat in its estimate, and restarts its wait while the AXI port moves. With that, seeds 20 to 79 pass 60 of 60, and the twelve fixed runs pass. A copy of the RTL without the end-of-workgroup flush still fails seeds 39 and 71.

Open: the 61 open cycles without a write in seed 77 come from queue entries without strobes. No rate under back-pressure is specified.
