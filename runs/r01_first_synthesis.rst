r01: first synthesis of every level
===================================

The first synthesis ran on the complete RTL with ``CAPTURE_DWORDS`` = 8, at the slow corner with RVT, LVT and SLVT cells, inferred clock gates and kept registers (``make synth-xfb_slice synth-xfb_packer synth-xfb_top``). The top was synthesized with the partitions as black boxes.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - SLVT
     - Estimated slack (ps)
     - Plan (cells)
   * - slice
     - 11,189
     - 2,847
     - 1.0%
     - +1
     - 18,000
   * - packer
     - 39,449
     - 12,242
     - 1.0%
     - +4
     - 22,000
   * - top
     - 17,740
     - 5,939
     - 0.6%
     - +2
     - 11,000

The synthesis log's summary lines read, for the packer::

    Note: [FLOW-040] 39449 cells, 12242 of them registers, area 6866.9; the clock of 888 ps is met

The packer is nearly twice its estimate. Its six-entry input queue (about 5,000 flops of 834-bit results), the five-entry write queue and one partial beat per buffer are what the architecture asks for, and the crossbar takes 11,400 cells. The slice is under its estimate, because the captured-dword select is small and the SRAMs hold the data.

The sum, 4 x 11,189 + 39,449 + 17,740 = 101,945 cells before placement, led to the placement comparison of ``CAPTURE_DWORDS`` in r02 and r03. The equivalence check proved each level's netlist equal to its RTL (slice 10 s, packer 33 s, top 10 s).
