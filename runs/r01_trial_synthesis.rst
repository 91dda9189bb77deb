R1: first synthesis at full size
================================

Working tree of 22 December at 23:25, RTL between commits de83219 and fa0854e, synthesis at SS
with LVT and SLVT cells, 909 ps, every register kept under its name.

The whole block came out at 42,010 cells and 10,403 registers (13,358.6 um2 with macros), within
1% of the planned 41,900 for the units that synthesis places. The per-unit counts differ from the
plan in two places.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Planned
   * - ``pfe_lane_array``
     - 10,887
     - 18,000
   * - ``pfe_requant``
     - 12,606
     - 7,000
   * - ``pfe_gather``
     - 5,895
     - 4,000
   * - ``pfe_feature_out``
     - 3,448
     - 2,000
   * - all others
     - 9,174
     - 10,900

The lane array maps its 8x8 products and 24-bit adders to fewer cells than the plan assumed. The
requantization units hold the table of 64 biases and 64 scales in 2,560 flops and two pipelined
25x16 multipliers, which the plan underestimated. The output buffer holds two whole points (1,024
bits) with an 8-to-1 beat mux. No unit was changed for its count, and the outline follows this
synthesis.

SLVT share was 8.7% of cells against the limit of 28%.
