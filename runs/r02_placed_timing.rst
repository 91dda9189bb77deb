R2: global placement at 909 ps
==============================

Same working tree as R1. Floorplan, scan swap, power grid, first global placement, scan
stitching into 16 chains (15 on ``clk`` with 669 or 670 flops, one on ``hclk`` with 356), repair
and final global placement, then setup at SS with ideal clocks, 5% OCV and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 191.970 x 143.910 um
   * - starting utilization
     - 53.04% (7,095.5 um2 of cells with scan flops plus 7,174.0 um2 of macros)
   * - WNS, TNS
     - +21.9 ps, 0
   * - depth-test loop
     - +210.9 ps (cell 555.0 ps, wire 2.6 ps)
   * - accumulate loop
     - +95.0 ps (cell 688.1 ps, wire 4.8 ps)
   * - SLVT share
     - 8.7%

The worst groups were the output buffer (+21.9 ps), requantization (+41.4 ps) and the lane array
(+78.2 ps). Both loops are almost all cell delay, so the lane groups were left to the placer
without region guidance. The lane array settled below the ``rd_out`` span (centred near y = 48 um
against pins at y = 56 um) and requantization in the north-east corner rather than along the east
edge; neither costs timing here.

The placed netlist, with ``scan_en`` held at 0 and the scan outputs left out, was proved equal to
the RTL. The early sign-off run passed every group it judges (lock, taps, sdc, constrained,
exceptions) in both modes. The check of the floorplan and scan targets passed, and rejected six
doctored copies of the placed DEF.
