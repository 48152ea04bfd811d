r09: trial B0 ECO on the routed A0 packer
=========================================

Stepping B0's change 1 was applied as a trial metal-only ECO (``eco/b0/packer_eco.tcl``) to the routed A0 packer of r08, using only its spares: ``spare_19_4`` (AOI21) and ``spare_19_3`` (INV) for the gated place signal, ``spare_19_0`` (NAND2), ``spare_11_4`` (AOI21) and ``spare_19_2`` (NOR2) for the fit-in-every-buffer test, and ``spare_19_7`` (SDFH) with ``spare_19_5`` (OAI21) for the register that stops placing after a misfit. 25 nets were routed again from M2 up.

.. list-table::
   :header-rows: 1

   * - Figure, SS, against the full period
     - A0
     - B0
   * - Append loop
     - 264.6 ps
     - 31.6 ps
   * - Fit decision to every register
     - 268.5 ps
     - 31.6 ps
   * - Whole packer, worst
     - 23.0 ps
     - 21.6 ps

- Cells added, removed or moved: 0 of 287,521 in the DEF comparison. The GDS XOR of every layer through M1 is empty.
- The patched netlist is proved equal to the B0 RTL by the project's equivalence target (31 s), once the spare flop carries the B0 register's name in the check's copy. A copy with one wrong wire is found not equal.
- The B0 bench passes 16 of 16 on the patched sources, and the A0 RTL fails the B0 bench's overflow checks, as it should.

Open: the sign-off ``frozen`` check fails ``layer/M1`` with 24 changes, all vias onto spare and moved cell pins that the reroute placed anew, although the M1 mask is unchanged. The 233 ps the change took is more than the 150 to 200 ps planned, and B0 keeps only 31.6 ps. Change 2 has no ECO on the top yet, and ``eco/eco.mk`` is not part of the main Makefile.
