R3: first trial of the back half
================================

A copy of the R2 placed database taken through clock trees, routing, GDS, hand-off views and the
own checks, to prove the back half of the flow before it was committed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup at SS, extracted
     - +32.6 ps
   * - hold at FF, extracted
     - +10.1 ps
   * - detailed route violations
     - 0
   * - ``clk`` insertion at SS
     - 186 to 198 ps (spread 12 ps)
   * - depth-test loop, setup at SS / hold at FF
     - +177 ps (cell 663 ps, wire 7 ps) / +36.5 ps
   * - accumulate loop, setup at SS / hold at FF
     - +77.5 ps / +37.7 ps
   * - hold cells
     - about 4,200, of which about 2,300 on scan hops in shift mode and 461 on SRAM inputs

Three faults came out of it.

The port pins were centred on the die edge, half outside it. A full route still reached them, but
an ECO's detailed route left 21 port nets open and extraction refused the layout
(``RCX-0577``). The pins now lie inside the die.

Sign-off's electrical check found 38 ports that meet logic with no buffer between. Placement now
buffers the ports, and ``scan_en`` and ``test_mode``, which stay under case analysis, get their
buffers by hand.

The four-state netlist check found ``hreadyout`` unknown for five ``hclk`` cycles after
``hresetn`` rose. From an unknown start the AHB subordinate could stay in its hold state for the
whole reset. The RTL now leaves the hold state during reset unless a transfer has been captured
(commit fa0854e).
