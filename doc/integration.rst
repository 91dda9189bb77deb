=============================
Dapitan-PFE Integration Notes
=============================

The block is handed to SoC integration as a flat hard macro named ``pfe``.
``make views`` writes every view into ``build/pfe_1_2/views`` from the shipped layout, the metal change of release 1.2 on the frozen design of release 1.1, and ``make signoff`` rebuilds them from a clean checkout.
``build/pfe`` holds the frozen design, whose views are not handed off.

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
The resets' maximum delay of 0.9 ns ignores clock latency inside the block, which a timing model cannot express, so the models time it with the latency counted (R13 slack at SS: 555 ps flat, 691 ps in the model).


Checks of the views
===================

``make signoff`` reads the views back once they are written, and fails if any of these does not hold (run R13, all passed):

- Each of the 354 ports of ``pfe.v`` is in ``pfe.lef``, both timing models and the SDC of both modes, with the same direction and width, and each LEF pin lies on the edge given in `Pin map`_.
- The SDC of each mode, read on ``pfe.v`` with ``pfe.spef`` at SS and at FF, gives no message and leaves no endpoint unconstrained.
- At each corner, each model's setup, hold and clock-to-output slack at every port group (point input, feature output, AHB, resets, scan) is within 3 ps of the flat routed timing of ``pfe.v`` under the same constraints. The largest difference in run R13 was 1.2 ps (AHB inputs, setup at SS). The 3 ps bound stands above the rounding of the models' tables and the interpolation between their slew and load points, and below any error of an arc or a corner, which shifts slack by tens of ps.

The check was seen to fail on seven doctored copies of the views: a LEF pin dropped, a setup arc 50 ps late, a clock-to-output that counts the clock port's driver, the SS model given as the FF one, an SDC line that names a pin that does not exist, a scan output without its delay, and the parasitics missing.

Not checked: that the GDS and the LEF agree pin for pin, the models' power and leakage figures, the models' tables away from the load and slew of the constraints, and the shift mode's models, since the models are written in the functional mode only.


Pin map
=======

Signal pins are 24 nm wide and 84 nm deep, on M4 along the west and east edges and on M5 along the north edge.
The south edge has none.
Positions are the pin centers in um from the block's lower left corner, as ``pfe.lef`` of run R13 gives them, unchanged since release 1.0.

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


Spare cells
===========

The block holds 33 clusters of spare cells for metal-only changes, 561 cells in all, placed in the base layers of release 1.1 (run R12).
Release 1.2 uses five of them (`Metal change of release 1.2`_).
They are 1.52% of the 36,997 standard cells placed before them and take 68.3 um2.
With the formula of the starting utilization (cells and macros over the core area), they raise the placed design from 51.27% to 51.52%.
The stage ``3_4_spares`` adds them after placement and before the clock tree, and the tree stage starts from its database.

Each cluster has the same mix, chosen for the fixes that this design is likely to need.
Inverters and buffers mend a polarity, a drive or a hold path.
NAND, NOR and the AOI and OAI gates rebuild a term of a state machine's next state, a register decode of the AHB subordinate or a synchronous reset, which synthesis builds through logic.
The XOR gate serves a compare or a sign in the datapath.
The plain flop is the design's own register kind and can add a register bit or a pipeline stage, and the flop with asynchronous set and reset matches the first stages of the reset synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 18 30 14 14

   * - Kind
     - Cell
     - Per cluster
     - In all
   * - ``inverter``
     - ``INVx2_ASAP7_75t_L``
     - 2
     - 66
   * - ``buffer``
     - ``BUFx2_ASAP7_75t_L``
     - 2
     - 66
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_L``
     - 2
     - 66
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_L``
     - 2
     - 66
   * - ``aoi21``
     - ``AOI21x1_ASAP7_75t_L``
     - 1
     - 33
   * - ``aoi22``
     - ``AOI22x1_ASAP7_75t_L``
     - 1
     - 33
   * - ``oai21``
     - ``OAI21x1_ASAP7_75t_L``
     - 1
     - 33
   * - ``oai22``
     - ``OAI22x1_ASAP7_75t_L``
     - 1
     - 33
   * - ``xor2``
     - ``XOR2x2_ASAP7_75t_L``
     - 1
     - 33
   * - ``flop``
     - ``DFFHQNx2_ASAP7_75t_L``
     - 1
     - 33
   * - ``reset_flop``
     - ``DFFASRHQNx1_ASAP7_75t_L``
     - 1
     - 33
   * - ``low_tie``
     - ``TIELOx1_ASAP7_75t_L``
     - 1
     - 33
   * - ``high_tie``
     - ``TIEHIx1_ASAP7_75t_L``
     - 1
     - 33

Every spare is named ``spare_NN_KIND`` or ``spare_NN_KIND_N``, where NN is the cluster, so ``spare_*`` finds them all.
The low tie of a cluster drives the net ``spare_NN_tie_low``, which holds every data and clock input, and the high tie drives ``spare_NN_tie_high``, which holds the reset flop's active-low set and reset.
All outputs are open.
The spares are placed FIRM, so no later stage moves them, and each has dont_touch except the two flops, since a flop with dont_touch stops the clock tree builder.
They are in no scan chain.

The stage counts the placed standard cells in a grid of 8 by 6 regions of 23.73 x 23.62 um over the core and shares the clusters among the regions in proportion, by largest remainder.
A region that takes two clusters is cut into equal shares of its cells along its longer side.
Each cluster goes to the placed cell nearest the centre of mass of its share, so no cluster lands in the keep-out, on a macro or in a channel without logic, and the legalizer then places its cells on free sites around that point.
The 27 regions not listed below hold no cluster.
Most of them lie under the SRAM banks or the weight memory, and the others hold too little logic for a whole cluster.
Positions are the centres of each cluster's cells in um from the block's lower left corner.

.. list-table:: Clusters by region (run R12)
   :header-rows: 1
   :widths: 10 18 18 10 10 44

   * - Region
     - x (um)
     - y (um)
     - Cells
     - Clusters
     - Cluster positions
   * - 0,3
     - 1.1 to 24.8
     - 72.0 to 95.6
     - 1653
     - 2
     - 01 (13.0, 84.0), 02 (21.3, 83.6)
   * - 1,2
     - 24.8 to 48.5
     - 48.3 to 72.0
     - 1835
     - 2
     - 03 (30.5, 60.3), 04 (41.9, 59.7)
   * - 1,3
     - 24.8 to 48.5
     - 72.0 to 95.6
     - 2011
     - 2
     - 05 (30.3, 85.2), 06 (41.6, 84.6)
   * - 2,2
     - 48.5 to 72.3
     - 48.3 to 72.0
     - 1950
     - 2
     - 07 (54.5, 60.8), 08 (66.5, 62.8)
   * - 2,3
     - 48.5 to 72.3
     - 72.0 to 95.6
     - 1435
     - 1
     - 09 (58.9, 80.7)
   * - 4,1
     - 96.0 to 119.7
     - 24.7 to 48.3
     - 727
     - 1
     - 10 (115.5, 35.2)
   * - 4,3
     - 96.0 to 119.7
     - 72.0 to 95.6
     - 621
     - 1
     - 11 (116.2, 82.3)
   * - 4,4
     - 96.0 to 119.7
     - 95.6 to 119.2
     - 1507
     - 1
     - 12 (106.4, 107.1)
   * - 5,0
     - 119.7 to 143.4
     - 1.1 to 24.7
     - 911
     - 1
     - 13 (130.5, 19.4)
   * - 5,1
     - 119.7 to 143.4
     - 24.7 to 48.3
     - 1910
     - 2
     - 14 (125.2, 35.0), 15 (137.4, 34.4)
   * - 5,2
     - 119.7 to 143.4
     - 48.3 to 72.0
     - 1254
     - 1
     - 16 (131.2, 60.9)
   * - 5,3
     - 119.7 to 143.4
     - 72.0 to 95.6
     - 783
     - 1
     - 17 (127.4, 80.9)
   * - 5,4
     - 119.7 to 143.4
     - 95.6 to 119.2
     - 1212
     - 1
     - 18 (131.4, 107.5)
   * - 6,0
     - 143.4 to 167.2
     - 1.1 to 24.7
     - 857
     - 1
     - 19 (153.5, 20.5)
   * - 6,1
     - 143.4 to 167.2
     - 24.7 to 48.3
     - 2112
     - 2
     - 20 (149.8, 35.0), 21 (161.9, 36.5)
   * - 6,2
     - 143.4 to 167.2
     - 48.3 to 72.0
     - 1866
     - 2
     - 22 (151.4, 60.5), 23 (161.2, 60.5)
   * - 6,3
     - 143.4 to 167.2
     - 72.0 to 95.6
     - 2010
     - 2
     - 24 (151.5, 83.2), 25 (161.4, 84.1)
   * - 6,4
     - 143.4 to 167.2
     - 95.6 to 119.2
     - 1989
     - 2
     - 26 (150.8, 107.9), 27 (162.7, 107.1)
   * - 7,1
     - 167.2 to 190.9
     - 24.7 to 48.3
     - 1357
     - 1
     - 28 (178.3, 40.5)
   * - 7,2
     - 167.2 to 190.9
     - 48.3 to 72.0
     - 1667
     - 2
     - 29 (172.5, 61.8), 30 (185.8, 60.3)
   * - 7,3
     - 167.2 to 190.9
     - 72.0 to 95.6
     - 1738
     - 2
     - 31 (172.8, 82.8), 32 (185.5, 83.8)
   * - 7,4
     - 167.2 to 190.9
     - 95.6 to 119.2
     - 1132
     - 1
     - 33 (175.0, 105.7)

``build/pfe/3_4_spares.txt`` gives these figures for each build, and ``build/pfe/3_4_spares.tsv`` lists every spare with its cell, position and cluster.

Revision ties
=============

Each bit of the revision field of ID (*Dapitan-PFE Interface*, section Block identity) has a high and a low tie, ``u_ahb_regs.u_revision.bitI_tie_hi`` and ``u_ahb_regs.u_revision.bitI_tie_lo``, of which only one drives a load.
Release 1.1 reads revision 0x11, so bits 0 and 4 use their high ties and the other bits their low ties.
Release 1.2 moves bit 0 to its low tie and bit 1 to its high tie, and reads 0x12.
The spare stage places the open tie on a site that abuts the driving one, in the same row or in the row above or below, and fixes both with dont_touch.
A metal change sets a bit by moving its net from one tie to the other.
The stage stops when any of the 16 ties is missing or when a bit has not exactly one tie that drives a load.
The revision check reads ID from the final netlist as built and after every bit's net is moved to the other tie, and expects 0x50460012 and 0x504600ED.
It reads the base layers' netlist too, for 0x50460011 and 0x504600EE.

Using a spare in an ECO
=======================

``flow/spare_lookup.tcl`` gives ``nearest_spare``, which returns the free spare nearest a point whose cell matches a pattern.
A spare is free while its output has no net.

.. code-block:: tcl

   source flow/spare_lookup.tcl
   set gate [nearest_spare NAND2* 150.0 60.0]
   set flop [nearest_spare DFFHQN* 150.0 60.0]

The ECO clears dont_touch on the spare and on its cluster's tie net, moves the inputs that it needs from the tie net to the new nets, and connects the output.
Inputs that the fix does not use stay on the tie net.
The timer lists the spare flops' clock pins as unclocked register pins when ``pfe.v`` is read with the constraints, and the SoC's timing of the flat netlist sees the same warning until an ECO wires a spare.

Metal change of release 1.2
===========================

Release 1.2 is built on the base layers of release 1.1, all layers but the metal that the change routes.
The tree holds release 1.1 as the frozen design: ``make`` builds its layout from ``rtl/`` in ``build/pfe`` and stops unless the final DEF and netlist match the digests in ``flow/base_release_1_1.sha256``.
The stage ``5_5_eco`` (``flow/metal_eco.py``) then applies the edit list ``eco/metal_edits.toml`` to that final layout and writes the shipped layout into ``build/pfe_1_2``.
The RTL, testbench and model of release 1.2 are patches in ``eco/``, which ``flow/eco_patch.py`` applies to a copy of the frozen sources in ``build/pfe_1_2/src``.

The patch takes five spares and moves two revision ties.
The port buffer of ``hsize[0]`` leaves net ``net1598`` for a spare inverter, a spare NOR2 joins the two offset bits behind their spare buffers, and a spare NAND2 of the two drives ``net1598``, which feeds the size decision and the captured size.
Each spare is the free one of its kind nearest the mean place of the pins that it serves, taken in the order of the list.
No cell is added, removed, resized or moved.

The 13 changed nets are routed on M2 to M5 in a scratch copy of the layout in which every other net is held as special wiring, so that the router cannot move them, and their wiring is then spliced into the patched DEF.
The stage stops unless cells, pins, supply wiring and every other net, the clock nets included, are the base's line for line, and unless the base's ties read revision 0x11 and the moved ones 0x12.
``build/pfe_1_2/5_5_eco.txt`` lists the spares taken, the changed nets with their layers and wire length, and the DRC windows that their wiring crosses.

.. list-table::
   :header-rows: 1
   :widths: 18 26 16 40

   * - Kind
     - Used by release 1.2
     - Left
     - Use
   * - ``buffer``
     - 2 (cluster 12)
     - 64
     - port buffers of ``haddr[1]`` and ``haddr[0]``
   * - ``inverter``
     - 1 (cluster 12)
     - 65
     - ``hsize[0]`` inverted
   * - ``nor2``
     - 1 (cluster 12)
     - 65
     - neither offset bit set
   * - ``nand2``
     - 1 (cluster 12)
     - 65
     - size bit 0, into ``net1598``
   * - every other kind
     - none
     - 33 each
     -

Cluster 12 lies about 37 um below the north edge, so the offset ports reach their buffers over about 60 um of M4 and M5.
The paths through the patch have over 650 ps of setup slack at SS, since the AHB inputs have 1.4 ns of the 2.5 ns ``hclk`` cycle.

Placement in the SoC
====================

The point input pins lie on the west edge, where the DSP front end abuts the block.
The feature output pins lie on the east edge.
The AHB-Lite pins, both clocks, both resets and the scan pins lie on the north edge.

The 18 x 18 um square at the southwest corner of the block, from (0, 0) to (18, 18) um, belongs to the SoC's thermal and process monitor and its analog routing.
The SoC may place the monitor's devices in the square and route to them on M1 to M7, coming in across the block's west and south edges.
The obstructions of ``pfe.lef`` leave the square open on those layers and close the rest of the outline:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Layers
     - Obstructed in ``pfe.lef``
   * - LVTN, LVTP, SLVTN, SLVTP, M1 to M7, V1 to V6
     - the outline except the square
   * - V7, M8, V8, M9
     - the whole outline

The block's supply grid on M8 and M9 crosses the square, so nothing of the SoC's can be routed above the square on those layers or their cuts.

The block holds no rows, cells, macros or pins in the square.
Its own shapes on M1 to M7 and V1 to V6 also stay out of a clearance band along the square's two inner edges (x = 18 um and y = 18 um), so SoC shapes of any width may run up to the square's edge.
The band on each metal is the largest spacing that the kit's technology LEF asks beside a wide shape, and a cut keeps the band of the wider of the two metals that it joins.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Layers
     - Clearance band
   * - M1 to M3, V1, V2
     - 31 nm
   * - M4 to M7, V3 to V6
     - 72 nm

The kit defines no OVERLAP layer, so the outline of ``pfe.lef`` is the full 191.97 x 143.91 um rectangle and cannot leave the square out.
An SoC placement check that compares cell outlines therefore finds the monitor inside the block's rectangle, which is expected in the square and nowhere else.
An OVERLAP shape cannot be added to the LEF either, since OpenROAD's LEF reader reports its layer as undefined and drops the obstructions that follow it in the same block.

The block's supply pins are its M9 straps (``VDD`` and ``VSS``).
The SoC grid must join every strap.
The block's own static drop, fed over all its straps, is 1.24% on VDD and 1.23% on VSS at 37.90 mW (run R13, as in R12).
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
     - 200 to 221 ps, mean 212 ps
     - 122 to 137 ps, mean 130 ps
   * - ``hclk``
     - 2.5 ns
     - 121 to 128 ps, mean 125 ps
     - 76 to 80 ps, mean 78 ps

The figures are those of the clock report of run R12, over every register and both gated and free branches.
Release 1.2 moved no clock wire (the ECO stage compares every clock net's wiring with the base's), and the clock report of run R13 gives the same figures.
The SRAM macros' clock pins lie between 184 and 231 ps at SS.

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
