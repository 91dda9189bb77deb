=============================
Dapitan-PFE Integration Notes
=============================

The block is handed to SoC integration as a flat hard macro named ``pfe``.
``make views`` writes every view of ``pfe`` into ``build/pfe/views`` from the final layout, and ``make signoff`` rebuilds them from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content
   * - ``pfe.gds``
     - layout with the cells and SRAM macros merged
   * - ``pfe.lef``
     - abstract, 191.97 x 143.91 um, signal pins on M4 (west and east edges) and M5 (north edge), supply straps on M9, open in the southwest square below M8 (`Placement in the SoC`_)
   * - ``pfe_ss.lib``, ``pfe_ff.lib``
     - timing models at SS (0.63 V, 100 C) and FF, each written in a session of its own from constraints without driving cells, one set for both grades
   * - ``pfe.v``
     - final netlist, scan chains stitched
   * - ``pfe.spef``
     - parasitics of the routed layout (the kit has one set of extraction rules, so one file serves both corners)
   * - ``pfe_func.sdc``, ``pfe_shift.sdc``
     - constraints of the functional and scan shift modes at the 1.1 GHz grade (``clk`` at 909 ps)
   * - ``pfe_func_1g2.sdc``, ``pfe_shift_1g2.sdc``
     - constraints of the functional and scan shift modes at the 1.2 GHz grade (``clk`` at 833 ps)

Figures that rest on the SRAM macros (their timing, power and the timing models built on them) are estimates, because the macros have typical views only.
The constraints of both modes at both grades derate the macros' timing by 10% at SS and FF.

The timing models agree with the flat timing of the routed block when they are read with the block's own derates in force (5% on cells and nets, 10% on the macros), so the SoC's timing applies its usual derates to the block's arcs as well.
Each model counts the block's clock tree into its arcs, so the SoC's timing adds no latency at the block's clock pins, while its clock tree builder takes the mean insertion delay of `Clocks and resets`_ as each pin's own delay to balance the block's registers with its own.
The resets' maximum delay, 0.9 ns at the 1.1 GHz grade and 833 ps at the 1.2 GHz grade, ignores clock latency inside the block, which a timing model cannot express, so the models time it with the latency counted.
The slack of ``rst_n`` at SS is 572 ps flat and 689 ps in the model at 0.9 ns, and 505 ps flat and 622 ps in the model at 833 ps (views check of the working build of release 1.8, whose digests are those of ``flow/release_1_8.sha256``).


The compact derivative
======================

Release 1.6 adds a second hard macro, ``pfe_compact``, for an SoC that runs the compute clock at 1.1 GHz and has less room: ``pfe``'s function, ports, register map and ID, laid out from ``pfe``'s synthesized netlist in a smaller outline (*Dapitan-PFE Specification*, section Compact derivative).
It is signed off at 1.1 GHz only, by ``signoff/pfe_compact.toml``; the 1.2 GHz grade is not offered for it.
``make VARIANT=pfe_compact views handoff`` writes its views into ``build/pfe_compact/handoff``, named for the macro so that an SoC library can hold it beside ``pfe``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content
   * - ``pfe_compact.gds``
     - layout with the cells and SRAM macros merged, top cell ``pfe_compact``
   * - ``pfe_compact.lef``
     - abstract, 163.08 x 122.85 um, signal pins on M4 (west and east edges) and M5 (north edge), supply straps on M9, open in the southwest square below M8, as in ``pfe.lef``
   * - ``pfe_compact_ss.lib``, ``pfe_compact_ff.lib``
     - timing models at SS and FF (libraries ``pfe_compact_ss`` and ``pfe_compact_ff``, cell ``pfe_compact``), each written in a session of its own
   * - ``pfe_compact.v``
     - final netlist, module ``pfe_compact``, scan chains stitched
   * - ``pfe_compact.spef``
     - parasitics of the routed layout, design ``pfe_compact``
   * - ``pfe_compact_func.sdc``, ``pfe_compact_shift.sdc``
     - constraints of the functional and scan shift modes at 1.1 GHz (``clk`` at 909 ps)

The flow and the sign-off work on module ``pfe`` (``build/pfe_compact/views``), and the name changes only when the hand-off views are written.
``checks/handoff_check.py`` then shows that the renamed set is the signed-off one but for the name: each text view equals its signed-off view byte for byte with ``pfe_compact`` mapped back to ``pfe`` and declares only the new name, an XOR of ``pfe_compact.gds`` against the signed-off GDS is empty on every layer with the same labels and no cell named ``pfe`` is left, and every pin of ``pfe_compact.lef`` has its pin shape and label in the GDS, with no other.
The views check (`Checks of the views`_) ran on the signed-off set (ports, LEF read-back, SDC on the netlist, models against the flat timing), and ``checks/lef_pins.py`` holds ``pfe_compact.lef`` to the derivative's own reference, ``checks/compact_1_6_lef_pins.txt``.

The frame follows ``pfe``'s: the point input on the west edge, the feature output on the east edge, AHB-Lite, the clocks, resets and scan on the north edge, placed by the same script, spread to the shorter edges, so the pin order along each edge is ``pfe``'s and the positions are the derivative's own (`Pin map`_ gives ``pfe``'s).
The 18 x 18 um keep-out at the southwest corner, its clearance band and the LEF's opening are ``pfe``'s (`Placement in the SoC`_).
Its supply pins are its M9 straps, on ``pfe``'s pitch.
The derivative's limits hold the block to 1.5% static drop per rail, so that the SoC keeps at least 1.5% of the 3% for its own grid and bumps; the block's own drop, fed over all its straps at 35.41 mW on the workload at TT, is 1.26% on VDD and on VSS (sign-off record run of release 1.8), which leaves the SoC up to 1.73%.


The derivative with 128-word memories
=====================================

Release 1.7 adds ``pfe_m128``, a drop-in for ``pfe`` in an SoC whose memory set has ``fakeram7_128x64`` and no 256-word macro: ``pfe``'s function, ports, register map and ID, with each image bank in two 128-word halves, in ``pfe``'s outline and pin plan (*Dapitan-PFE Specification*, section Derivative with 128-word memories).
It is signed off at 1.1 GHz only, by ``signoff/pfe_m128.toml``.
``make VARIANT=pfe_m128 views handoff`` writes ``pfe_m128.gds``, ``pfe_m128.lef``, ``pfe_m128_ss.lib``, ``pfe_m128_ff.lib``, ``pfe_m128.v``, ``pfe_m128.spef``, ``pfe_m128_func.sdc`` and ``pfe_m128_shift.sdc`` into ``build/pfe_m128/handoff``, renamed from the signed-off views of module ``pfe`` and held to them but for the name by ``checks/handoff_check.py``, as for the compact derivative.

The SoC swaps the macro without changing its floorplan.
``checks/lef_pins.py`` holds ``pfe_m128.lef`` to release 1.3's reference under the new name: the same SIZE (191.97 x 143.91 um), the same 354 signal pins with the same names, layers and shapes, the same obstructions and the 18 x 18 um opening at the southwest corner.
Each supply rail has the same 35 full-height M9 straps as ``pfe``; the grid's short M9 straps over the gaps between back-to-back banks follow the banks, and differ (two pieces on VDD and one on VSS in ``pfe``, two each in ``pfe_m128``), so the SoC's supply connections must land on the full-height straps.

The block's own static drop at the workload's power is held to 1.36% per rail, so the SoC keeps the 1.64% of the 3% that ``pfe`` at 1.2 GHz leaves it.
In the sign-off record runs of release 1.8 the derivative's drop is 1.24% on VDD and 1.23% on VSS at 36.35 mW, against ``pfe``'s 1.35% and 1.34% at 1.2 GHz (`Placement in the SoC`_).

The clock pins and port arcs stay close to ``pfe``'s.
The derivative's insertion is up to 9 ps later than ``pfe``'s on both clocks, so a top balanced to ``pfe`` stays balanced within 9 ps.
The derivative's layout closed against 1.1 GHz, where ``pfe``'s closed against 1.2 GHz, so some output arcs are slower.
The figures come from the working build of release 1.8, whose digests are those of ``flow/release_1_8.sha256`` and ``flow/m128_1_8.sha256``: insertion from the clock report, port arcs from the timing models at the smallest input slew and a 10 fF load, worst of each group.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure, ps
     - ``pfe`` SS
     - ``pfe_m128`` SS
     - ``pfe`` FF
     - ``pfe_m128`` FF
   * - ``clk`` insertion, earliest to latest register
     - 189 to 205
     - 194 to 214
     - 110 to 125
     - 113 to 129
   * - ``hclk`` insertion
     - 124 to 131
     - 132 to 140
     - 76 to 83
     - 79 to 87
   * - ``s_axis_*`` input setup / hold
     - 149.8 / 116.1
     - 140.5 / 106.3
     - 59.5 / 74.8
     - 58.7 / 74.9
   * - ``s_axis_tready`` clock to output
     - 323.1
     - 328.4
     - 183.0
     - 189.0
   * - ``m_axis_tready`` setup / hold
     - 103.0 / 94.0
     - 101.7 / 116.1
     - 44.7 / 67.4
     - 58.9 / 80.0
   * - ``m_axis_*`` clock to output
     - 351.8
     - 390.2
     - 209.6
     - 222.9
   * - AHB-Lite inputs setup / hold
     - 524.2 / 84.5
     - 563.2 / 87.4
     - 269.8 / 51.9
     - 298.2 / 57.4
   * - ``hrdata`` clock to output
     - 310.4
     - 318.4
     - 171.8
     - 177.2

Every arc stays within the port budgets at 1.1 GHz (`Port budgets`_), which the sign-off of the derivative checks.


Grades
======

``pfe`` of release 1.8, like that of every release since 1.4, is one layout signed off at two grades.
The grade is the clock at which the SoC runs the instance, and the SoC reads the constraints of that grade.
The GDS, the LEF, the netlist, the parasitics and the two timing models are one set for both grades.

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 18 18

   * - Grade
     - ``clk``
     - Constraints
     - Crossing and reset bound
     - Rate
   * - 1.1 GHz
     - 909 ps
     - ``pfe_func.sdc``, ``pfe_shift.sdc``
     - 0.9 ns
     - 22.9 M points/s
   * - 1.2 GHz
     - 833 ps
     - ``pfe_func_1g2.sdc``, ``pfe_shift_1g2.sdc``
     - 833 ps
     - 25.0 M points/s

The two pairs differ only in the compute period and in the maximum delays of the crossings and resets, which the 1.2 GHz grade holds to one compute period in both modes.
The uncertainty on ``clk`` (27 ps for setup, 8 ps for hold), the OCV, ``hclk`` at 2.5 ns and the port delays are the same, and the port delays are absolute (`Port budgets`_).
Synthesis and every layout stage closed the layout against the 1.2 GHz constraints, so the 1.1 GHz grade keeps 76 ps more setup slack: +111.9 ps at SS at 1.1 GHz and +35.9 ps at 1.2 GHz, with +10.3 ps of hold at FF at both (sign-off record runs of release 1.8).

Releases 1.4 to 1.8 fit the SoC as release 1.3 did.
The LEF of release 1.8 has the SIZE, pin shapes and obstructions of release 1.3's LEF, which ``checks/lef_pins.py`` holds in ``make ci`` against ``checks/release_1_3_lef_pins.txt``, a committed copy of those sections of release 1.3's LEF.
Everything inside the outline is placed and routed anew, the spares and the revision ties included.


Checks of the views
===================

``make signoff`` reads the views back once they are written, and fails if any of these does not hold (all passed in the working build of release 1.8, whose digests are those of ``flow/release_1_8.sha256``):

- Each of the 354 ports of ``pfe.v`` is in ``pfe.lef``, both timing models and the SDC of both modes at both grades, with the same direction and width, and each LEF pin lies on the edge given in `Pin map`_.
- ``pfe.lef``, read by OpenROAD's LEF reader after the kit's own technology LEF, gives no message about a layer or any error, and its obstructions cover the outline except the 18 x 18 um square on the implant layers, M1 to M7 and V1 to V6, and the whole outline on V7 to M9, with nothing inside the square on the open layers.
- The SDC of each mode at each grade, read on ``pfe.v`` with ``pfe.spef`` at SS and at FF, gives no message and leaves no endpoint unconstrained.
- At each corner, each model's setup, hold and clock-to-output slack at every port group (point input, feature output, AHB, resets, scan) is within 3 ps of the flat routed timing of ``pfe.v`` under the same constraints, the functional mode's at each grade. The largest difference in release 1.8 was 2.0 ps at both grades (``scan_out[7]``, setup at SS). The 3 ps bound stands above the rounding of the models' tables and the interpolation between their slew and load points, and below any error of an arc or a corner, which shifts slack by tens of ps.

The check was seen to fail on eleven doctored copies of the views: a LEF pin dropped, a setup arc 50 ps late, a clock-to-output that counts the clock port's driver, the SS model given as the FF one, an SDC line that names a pin that does not exist, a scan output without its delay, the parasitics missing, an M3 obstruction reaching 0.5 um into the square, the square left open on M8, an OVERLAP shape, and release 1.2.1's obstructions over the whole outline.

Not checked: that the GDS and the LEF agree pin for pin, the models' power and leakage figures, the models' tables away from the load and slew of the constraints, and the shift mode's models, since the models are written in the functional mode only.


Pin map
=======

Signal pins are 24 nm wide and 84 nm deep, on M4 along the west and east edges and on M5 along the north edge.
The south edge has none.
Positions are the pin centers in um from the block's lower left corner, as ``pfe.lef`` of the working build of release 1.8 gives them, unchanged since release 1.0.
The LEF pin check holds every pin shape equal to release 1.3's (`Grades`_).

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

The block holds 33 clusters of spare cells for metal-only changes, 561 cells in all, placed in the base layers of release 1.8, all of them free (working build of release 1.8, whose digests are those of ``flow/release_1_8.sha256``).
They are 1.51% of the 37,141 standard cells placed before them and take 68.32 um2.
With the formula of the starting utilization (cells and macros over the core area), they raise the placed design from 51.24% to 51.50%.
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
The 24 regions not listed below hold no cluster.
Most of them lie under the SRAM banks or the weight memory, and the others hold too little logic for a whole cluster.
Positions are the centres of each cluster's cells in um from the block's lower left corner.

.. list-table:: Clusters by region (working build of release 1.8)
   :header-rows: 1
   :widths: 10 18 18 10 10 44

   * - Region
     - x (um)
     - y (um)
     - Cells
     - Clusters
     - Cluster positions
   * - 0,2
     - 1.1 to 24.8
     - 48.3 to 72.0
     - 2128
     - 2
     - 01 (8.9, 59.4), 02 (19.3, 60.3)
   * - 0,3
     - 1.1 to 24.8
     - 72.0 to 95.6
     - 575
     - 1
     - 03 (15.2, 75.2)
   * - 1,2
     - 24.8 to 48.5
     - 48.3 to 72.0
     - 2115
     - 2
     - 04 (30.3, 59.7), 05 (42.9, 61.2)
   * - 1,3
     - 24.8 to 48.5
     - 72.0 to 95.6
     - 1485
     - 1
     - 06 (39.3, 82.9)
   * - 2,2
     - 48.5 to 72.3
     - 48.3 to 72.0
     - 1574
     - 1
     - 07 (60.0, 63.0)
   * - 2,3
     - 48.5 to 72.3
     - 72.0 to 95.6
     - 1814
     - 2
     - 08 (54.5, 84.1), 09 (65.3, 83.3)
   * - 4,1
     - 96.0 to 119.7
     - 24.7 to 48.3
     - 638
     - 1
     - 10 (115.4, 36.2)
   * - 4,3
     - 96.0 to 119.7
     - 72.0 to 95.6
     - 601
     - 1
     - 11 (115.7, 82.3)
   * - 4,4
     - 96.0 to 119.7
     - 95.6 to 119.2
     - 1349
     - 1
     - 12 (107.0, 106.0)
   * - 5,0
     - 119.7 to 143.4
     - 1.1 to 24.7
     - 820
     - 1
     - 13 (130.8, 20.2)
   * - 5,1
     - 119.7 to 143.4
     - 24.7 to 48.3
     - 1827
     - 2
     - 14 (125.2, 35.2), 15 (137.0, 34.4)
   * - 5,2
     - 119.7 to 143.4
     - 48.3 to 72.0
     - 1238
     - 1
     - 16 (131.5, 60.2)
   * - 5,3
     - 119.7 to 143.4
     - 72.0 to 95.6
     - 861
     - 1
     - 17 (126.9, 85.6)
   * - 5,4
     - 119.7 to 143.4
     - 95.6 to 119.2
     - 1257
     - 1
     - 18 (131.4, 107.7)
   * - 6,0
     - 143.4 to 167.2
     - 1.1 to 24.7
     - 777
     - 1
     - 19 (154.1, 20.4)
   * - 6,1
     - 143.4 to 167.2
     - 24.7 to 48.3
     - 2204
     - 2
     - 20 (149.7, 35.5), 21 (161.6, 36.9)
   * - 6,2
     - 143.4 to 167.2
     - 48.3 to 72.0
     - 1970
     - 2
     - 22 (150.4, 60.6), 23 (161.1, 61.0)
   * - 6,3
     - 143.4 to 167.2
     - 72.0 to 95.6
     - 1858
     - 2
     - 24 (152.2, 83.8), 25 (161.8, 84.8)
   * - 6,4
     - 143.4 to 167.2
     - 95.6 to 119.2
     - 1961
     - 2
     - 26 (151.6, 108.5), 27 (163.2, 107.3)
   * - 6,5
     - 143.4 to 167.2
     - 119.2 to 142.8
     - 767
     - 1
     - 28 (156.0, 123.5)
   * - 7,1
     - 167.2 to 190.9
     - 24.7 to 48.3
     - 1253
     - 1
     - 29 (178.6, 40.0)
   * - 7,2
     - 167.2 to 190.9
     - 48.3 to 72.0
     - 1692
     - 1
     - 30 (178.4, 59.9)
   * - 7,3
     - 167.2 to 190.9
     - 72.0 to 95.6
     - 1830
     - 2
     - 31 (171.7, 84.2), 32 (184.4, 84.4)
   * - 7,4
     - 167.2 to 190.9
     - 95.6 to 119.2
     - 1175
     - 1
     - 33 (174.7, 106.7)

``build/pfe/3_4_spares.txt`` gives these figures for each build, and ``build/pfe/3_4_spares.tsv`` lists every spare with its cell, position and cluster.

Revision ties
=============

Each bit of the revision field of ID (*Dapitan-PFE Interface*, section Block identity) has a high and a low tie, ``u_ahb_regs.u_revision.bitI_tie_hi`` and ``u_ahb_regs.u_revision.bitI_tie_lo``, of which only one drives a load.
Release 1.8 reads revision 0x14, so bits 2 and 4 use their high ties and the other bits their low ties.
The spare stage places the open tie on a site that abuts the driving one, in the same row or in the row above or below, and fixes both with dont_touch.
Where no such site is free, the legalizer moves the open tie to the nearest free site: in the working build of release 1.8 bit 2's open tie lies in the row below, 0.270 um to the side of its driving tie, and the other seven abut theirs.
A metal change sets a bit by moving its net from one tie to the other.
The stage stops when any of the 16 ties is missing or when a bit has not exactly one tie that drives a load.
The revision check reads ID from the final netlist as built and after every bit's net is moved to the other tie, and expects 0x50460014 and 0x504600EB.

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

Metal changes
=============

A metal-only change of release 1.8 keeps every layer of the final database but the metal that it routes.
Its RTL, testbench and model changes are written as patches against the release's sources, and ``flow/eco_patch.py`` applies them with ``--fuzz=0`` to a fresh copy and regenerates the cases there.
The stage ``5_5_eco`` (``flow/metal_eco.py``) applies an edit list of reconnections, spares and tie moves to the final DEF.
Each spare is the free one of its kind nearest the mean place of the pins that it serves, taken in the order of the list.
The changed nets are routed in a scratch copy of the layout in which every other net is held as special wiring, so that the router cannot move them, and their wiring is then spliced into the patched DEF.
The stage stops unless cells, pins, supply wiring and every other net, the clock nets included, are the base's line for line, and unless the base's ties read the list's base revision and the moved ones its new revision.

``make ci`` runs this on every build of the release through the trial change in ``tests/cases/eco_trial_1_8``, which is never shipped.
The trial makes STATUS bit 1 read 1 while the engine is stopped, and moves the revision from 0x14 to 0x15.
It takes one spare inverter, which the running status's synchronizer output (``u_ahb_regs._0032_``) now drives, reconnects the read path's inverter (``u_ahb_regs._0608_``) to the spare's output, and moves one tie, that of bit 0.
On release 1.8's layout (``make trial`` on the working build of release 1.8, whose digests are those of ``flow/release_1_8.sha256``) the spare was ``spare_12_inverter_1``, 11.7 um from the synchronizer and the read inverter.
The stage made 5 pin edits and routed 5 nets (``spare_12_tie_low``, ``u_ahb_regs._0032_``, ``u_ahb_regs._0179_``, ``u_ahb_regs.u_revision._05_`` and the new ``eco_running``) on M1 to M5 with no router violation.
The paths through the changed nets kept +2148.0 ps of setup at SS and +21.7 ps of hold at FF, and the changed wiring crosses DRC windows 209, 210, 211 and 231.
``make trial`` runs the patched testbench on the patched RTL, reads ID 0x50460015 from the trial's netlist, reports the paths through the changed nets, and proves the trial's final netlist equal to its synthesized patched RTL.
A real change is written the same way, its edit list naming nets of the release's final netlist, which ``flow/release_1_8.sha256`` holds fixed.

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
One GDS serves both grades, and the block draws more at 1.2 GHz, so the 1.2 GHz figures bind whichever grade the SoC runs the instance at.
The block's own static drop at 1.2 GHz, fed over all its straps, is 1.35% on VDD and 1.34% on VSS at 38.68 mW, against 1.24% and 1.23% at 35.57 mW at 1.1 GHz (sign-off record runs of release 1.8, workload at TT).
Of the 3% allowed per rail, the SoC's grid and bumps may therefore take up to 1.64% (3% less the block's VDD drop at 1.2 GHz, rounded down).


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
     - 909 ps (1.1 GHz grade), 833 ps (1.2 GHz grade)
     - 189 to 205 ps, mean 200 ps
     - 110 to 125 ps, mean 119 ps
   * - ``hclk``
     - 2.5 ns
     - 124 to 131 ps, mean 129 ps
     - 76 to 83 ps, mean 80 ps

The ranges are those of the clock report of the working build of release 1.8, over every register and both gated and free branches, and the means are the mean clock arrival at the registers in the sign-off record runs of release 1.8.
The tree is one for both grades, so its delays are the same at either.

The two clocks are asynchronous. Every crossing between them is synchronized inside the block and bounded by a maximum delay of 0.9 ns at the 1.1 GHz grade and 833 ps at the 1.2 GHz grade.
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
They are absolute and the same at both grades, so at 1.2 GHz they leave the block 76 ps less of the ``clk`` cycle.
The tightest is ``m_axis_tready``, which enables the output registers and the clock gate over the feature data: its path keeps +51.3 ps of setup at SS at 1.2 GHz and +127.3 ps at 1.1 GHz (views check of the working build of release 1.8).
Every switching port meets exactly one buffer inside the block.


Test
====

The block has 16 scan chains between ``scan_in[i]`` and ``scan_out[i]``: 15 on ``clk`` with 652 or 653 flops each, and chain 15 on ``hclk`` with 361 flops (scan check of the working build of release 1.8).
In scan shift, ``scan_en`` and ``test_mode`` are 1, both clocks run at 100 MHz, and ``test_mode`` passes each reset port straight to its domain.
In the functional mode both pins must be held at 0.
No SRAM macro is accessed in scan shift, so the weights stay in place through it, but a capture cycle can write a weight word.
The kit's scan flop has only an inverted output, so each chain inverts the shifted data once for every inversion on its path, and the pattern generator must trace the chains in ``pfe.v``.
The four flops with an asynchronous clear in the reset synchronizers are not scanned.
