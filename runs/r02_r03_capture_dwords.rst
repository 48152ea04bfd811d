r02 and r03: placement of every level, and the captured dwords per vertex
=========================================================================

r02 placed every level on its floorplan with ``CAPTURE_DWORDS`` = 8 (``make place-xfb_top``, which places both partitions first). r03 repeated it with ``CAPTURE_DWORDS`` = 6 on the same scripts. Cell counts below are standard cells after detailed placement, with spares, scan flops and placement buffers, and without taps and macros.

.. list-table::
   :header-rows: 1

   * - Level
     - r02, 8 dwords
     - r03, 6 dwords
   * - slice (each of four)
     - 14,380
     - 11,673
   * - packer
     - 47,609
     - 42,025
   * - top, own cells
     - 26,765
     - 23,849
   * - all levels
     - 131,894
     - 112,566
   * - worst setup slack, slice / packer / top (ps)
     - +51.6 / +28.3 / +104.6
     - +63.7 / +27.4 / +73.8

The plan asks for about 105,000 cells as placed, with the captured dwords per vertex set within 6 to 8. Six comes nearest (7,600 over, against 26,900 at eight), so ``CAPTURE_DWORDS`` is 6 from r03 on. The result bus is then 20 dwords (640 bits) and the crossbar 20 to 16. The bench passes unchanged at 6, with 1,000 cycles per 1,000 triangles.

Every level meets setup after placement at the slow corner, well inside the 5% (44 ps) allowed at this stage. The worst paths in r03:

- slice: ``u_expander.issue_done`` from the ``arm`` input, +63.7 ps;
- packer: ``u_config.receive[3]`` from ``cfg_comp_buf[13]``, +27.4 ps, then the append loop's ``u_append.beat[33]`` at +33.4 ps;
- top: the 64-bit written counter, +73.8 ps.

What failed or is still open:

- The append loop keeps only 33 ps of slack where the stepping-B0 change needs 250 ps after routing. Nothing constrained it in r02 and r03.
- The slice stays macro-bound: its standard cells fill 28.7% of the core minus macros at 6 dwords (33.7% at 8), against 52%. The pending list carries it.
- At the top, 669 outputs driven by the partitions are untimed until the partitions' timing views exist.
- Clock trees, hold, routing, IR drop and the sign-off timing are not run.
