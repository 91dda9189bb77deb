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
Their timing carries a 10% derate at SS and FF in every view.


Placement in the SoC
====================

The point input pins lie on the west edge, where the DSP front end abuts the block.
The feature output pins lie on the east edge.
The AHB-Lite pins, both clocks, both resets and the scan pins lie on the north edge.

An 18 x 18 um square at the southwest corner of the block holds no rows, cells, macros, pins or block signal wires on M1 to M7.
It is left for the SoC's thermal and process monitor and its analog routing, which the SoC brings in above or beside the block.

The block's supply pins are its M9 straps (``VDD`` and ``VSS``).
The SoC grid must join every strap.
The block's own static drop, fed over all its straps, is 1.21% on VDD and 1.20% on VSS at 45.98 mW (run R5).
Of the 3% allowed per rail, the SoC's grid and bumps may therefore take up to 1.79%.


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
     - 200 to 210 ps
     - 122 to 130 ps
   * - ``hclk``
     - 2.5 ns
     - 107 to 111 ps
     - 67 to 72 ps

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

The block has 16 scan chains between ``scan_in[i]`` and ``scan_out[i]``: 15 on ``clk`` with 669 or 670 flops each, and chain 15 on ``hclk`` with 356 flops.
In scan shift, ``scan_en`` and ``test_mode`` are 1, both clocks run at 100 MHz, and ``test_mode`` passes each reset port straight to its domain.
In the functional mode both pins must be held at 0.
The kit's scan flop has only an inverted output, so each chain inverts the shifted data once for every inversion on its path, and the pattern generator must trace the chains in ``pfe.v``.
The four flops with an asynchronous clear in the reset synchronizers are not scanned.
