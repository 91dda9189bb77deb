=============================
Dapitan-PFE Integration Notes
=============================

The block is handed to SoC integration as a flat hard macro named ``pfe``.
``make views`` writes every view into ``build/pfe/views`` from the routed layout, and ``make signoff`` rebuilds them from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content
   * - ``pfe.gds``
     - layout with the cells and SRAM macros merged
   * - ``pfe.lef``
     - abstract, 191.97 x 143.91 um, signal pins on M4 (west and east edges) and M5 (north edge), supply straps on M9
   * - ``pfe_ss.lib``, ``pfe_ff.lib``
     - timing models at SS (0.63 V, 100 C) and FF, each written in a session of its own from constraints without driving cells
   * - ``pfe.v``
     - final netlist, scan chains stitched
   * - ``pfe.spef``
     - parasitics of the routed layout (the kit has one set of extraction rules, so one file serves both corners)
   * - ``pfe_func.sdc``, ``pfe_shift.sdc``
     - constraints of the functional and scan shift modes

Figures that rest on the SRAM macros (their timing, power and the timing models built on them) are estimates, because the macros have typical views only.
The constraints of both modes derate the macros' timing by 10% at SS and FF.

The timing models agree with the flat timing of the routed block when they are read with the block's own derates in force (5% on cells and nets, 10% on the macros), so the SoC's timing applies its usual derates to the block's arcs as well.
Each model counts the block's clock tree into its arcs, so the SoC's timing adds no latency at the block's clock pins, while its clock tree builder takes the mean insertion delay of `Clocks and resets`_ as each pin's own delay to balance the block's registers with its own.
The resets' maximum delay of 0.9 ns ignores clock latency inside the block, which a timing model cannot express, so the models time it with the latency counted (R10 slack at SS: 192 ps flat, 364 ps in the model).


Checks of the views
===================

``make signoff`` reads the views back once they are written, and fails if any of these does not hold (run R10, all passed):

- Each of the 354 ports of ``pfe.v`` is in ``pfe.lef``, both timing models and the SDC of both modes, with the same direction and width, and each LEF pin lies on the edge given in `Pin map`_.
- The SDC of each mode, read on ``pfe.v`` with ``pfe.spef`` at SS and at FF, gives no message and leaves no endpoint unconstrained.
- At each corner, each model's setup, hold and clock-to-output slack at every port group (point input, feature output, AHB, resets, scan) is within 3 ps of the flat routed timing of ``pfe.v`` under the same constraints. The largest difference in run R10 was 0.6 ps. The 3 ps bound stands above the rounding of the models' tables and the interpolation between their slew and load points, and below any error of an arc or a corner, which shifts slack by tens of ps.

The check was seen to fail on seven doctored copies of the views: a LEF pin dropped, a setup arc 50 ps late, a clock-to-output that counts the clock port's driver, the SS model given as the FF one, an SDC line that names a pin that does not exist, a scan output without its delay, and the parasitics missing.

Not checked: that the GDS and the LEF agree pin for pin, the models' power and leakage figures, the models' tables away from the load and slew of the constraints, and the shift mode's models, since the models are written in the functional mode only.


Pin map
=======

Signal pins are 24 nm wide and 84 nm deep, on M4 along the west and east edges and on M5 along the north edge.
The south edge has none.
Positions are the pin centers in um from the block's lower left corner, as ``pfe.lef`` of run R10 gives them.

.. list-table::
   :header-rows: 1
   :widths: 16 34 12 38

   * - Edge
     - Ports
     - Layer
     - Position
   * - west
     - ``s_axis_tdata[63:0]``
     - M4
     - y = 52.24 to 88.52, bit 0 lowest
   * - west
     - ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``
     - M4
     - y = 89.10, 89.68, 90.25
   * - east
     - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``
     - M4
     - y = 9.23, 9.80, 10.38
   * - east
     - ``m_axis_tuser[31:0]``
     - M4
     - y = 10.96 to 28.81, bit 0 lowest
   * - east
     - ``m_axis_tdata[127:0]``
     - M4
     - y = 29.39 to 102.54, bit 0 lowest
   * - north
     - ``hclk``, ``hresetn``
     - M5
     - x = 62.27, 63.28
   * - north
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - M5
     - x = 75.66 to 78.68
   * - north
     - ``hsel``, ``htrans``, ``hwrite``, ``hready``, ``hsize``, ``haddr``, ``hwdata``
     - M5
     - x = 79.69 to 99.28, in that order
   * - north
     - ``hreadyout``, ``hresp``, ``hrdata``
     - M5
     - x = 99.66 to 112.33
   * - north
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - M5
     - x = 6.92 to 185.10 in pairs, each ``scan_out[i]`` 1.01 um east of ``scan_in[i]``, placed by where each chain runs and not in index order


Placement in the SoC
====================

The point input pins lie on the west edge, where the DSP front end abuts the block.
The feature output pins lie on the east edge.
The AHB-Lite pins, both clocks, both resets and the scan pins lie on the north edge.

An 18 x 18 um square at the southwest corner of the block holds no rows, cells, macros, pins or block signal wires on M1 to M7.
It is left for the SoC's thermal and process monitor and its analog routing, which the SoC brings in above or beside the block.

The block's supply pins are its M9 straps (``VDD`` and ``VSS``).
The SoC grid must join every strap.
The block's own static drop, fed over all its straps, is 1.24% on VDD and 1.22% on VSS at 37.71 mW (run R10).
Of the 3% allowed per rail, the SoC's grid and bumps may therefore take up to 1.76%.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 22 32 32

   * - Clock
     - Period
     - Insertion delay at SS
     - Insertion delay at FF
   * - ``clk``
     - 909 ps
     - 203 to 225 ps, mean 214 ps
     - 126 to 139 ps, mean 133 ps
   * - ``hclk``
     - 2.5 ns
     - 118 to 130 ps, mean 127 ps
     - 74 to 82 ps, mean 78 ps

The figures are those of the clock report of run R10, over every register and both gated and free branches.
The SRAM macros' clock pins lie between 187 and 236 ps at SS.

The two clocks are asynchronous. Every crossing between them is synchronized inside the block and bounded by a maximum delay of 0.9 ns.
Its port budgets count from the mean clock arrival at the port registers, so the SoC should balance its own registers on these ports to that arrival.

Each reset (``rst_n`` and ``hresetn``) is asserted asynchronously and released through a synchronizer inside the block.
Each must stay low for at least 25 ns with both clocks running.
Either may be asserted alone; *Dapitan-PFE Interface* gives what the other side then sees.


Port budgets
============

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Budget outside
     - Clock
   * - ``s_axis_*``
     - 360 ps in and out
     - ``clk``
   * - ``m_axis_*``
     - 455 ps in and out
     - ``clk``
   * - ``h*``
     - 1.1 ns in and out
     - ``hclk``
   * - ``scan_*``, and every port in scan shift
     - 4 ns in and out
     - both, at 100 MHz

The budgets assume a driver no stronger than ``BUFx4_ASAP7_75t_R`` and a load of 10 fF on each output.
Every switching port meets exactly one buffer inside the block.


Test
====

The block has 16 scan chains between ``scan_in[i]`` and ``scan_out[i]``: 15 on ``clk`` with 669 or 670 flops each, and chain 15 on ``hclk`` with 359 flops.
In scan shift, ``scan_en`` and ``test_mode`` are 1, both clocks run at 100 MHz, and ``test_mode`` passes each reset port straight to its domain.
In the functional mode both pins must be held at 0.
The kit's scan flop has only an inverted output, so each chain inverts the shifted data once for every inversion on its path, and the pattern generator must trace the chains in ``pfe.v``.
The four flops with an asynchronous clear in the reset synchronizers are not scanned.
