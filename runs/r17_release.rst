R17: release 1.5, power recovered at both grades with the function and the pins unchanged
==========================================================================================

Release 1.5 keeps release 1.4's function at the same ports, cycle for cycle, and release 1.4's
frame (outline, LEF SIZE, pins and obstructions, keep-out band, grid, macro placement, spares and
revision ties), and recovers power on the locked workload by two changes of the RTL: the data
registers of units that stand still sit behind clock gates, and the 256 capture flops at the weight
macro are gone, the lane groups' registers taking the macro's outputs with the weight address one
cycle later. The testbench, its cases and the model are release 1.4's and equal the lock; ID stays
0x5046_0013. Both configurations bound power_mw by goals of the project's own (36.6 mW at 1.1 GHz,
39.8 mW at 1.2 GHz, the logic share 8% below R16's).

Commit 05f1480 was cloned into an empty folder and built with ``make signoff`` (24 December, from
16:08, four threads a run, an empty ``HOME``, two DRC draws of two threads each beside it). The
flow built the release from ``rtl/`` to its final database, GDS, views and pictures in
``build/pfe`` and checked its final DEF and netlist against ``flow/release_1_5.sha256``. The
project's checks passed, the two configurations were signed off side by side, each in its own
folder (``build/signoff/pfe``, ``build/signoff/pfe_1g2``), and each grade's power breakdown was
written. Both gave SIGNOFF PASS with 29 checks passed, the goals (power_mw among them) and the
record of 17 figures among them, and ``make signoff`` ended with exit 0 after 2,406 s: the two
sign-off runs took 2,170 s and 2,213 s side by side, and the build, views and back-checks the
about 190 s before them.

.. code-block:: text

   signoff run -j 4 signoff/pfe.toml --out build/signoff/pfe                      (2,170 s)
   PASS  slack        45 of 45 items passed, 457 s
   PASS  power        4 of 4 items passed, 1282 s
   PASS  ir           2 of 2 items passed, 1604 s
   PASS  drc          3 of 3 items passed, 1973 s
   PASS  mutants      2 of 2 items passed, 2163 s
   PASS  goals        4 of 4 items passed, 0 s          (power_mw 35.717, at most 36.6)
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_point=48 bench_output_points=3346 synth_cells=35466 die_area_um2=27626
     core_area_um2=26906 cell_area_um2=6981.6 wire_length_um=2.7539e+05 power_mw=35.717 period_ns=0.909
     setup_slack_ns=0.11055 hold_slack_ns=0.008194 timed_endpoints=43510 exceptions=16
     excepted_endpoints=1298 max_delays_ns=0.9
   SIGNOFF PASS pfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run -j 4 signoff/pfe_1g2.toml --out build/signoff/pfe_1g2              (2,213 s)
   PASS  slack        45 of 45 items passed, 370 s
   PASS  power        4 of 4 items passed, 945 s
   PASS  ir           2 of 2 items passed, 1091 s
   PASS  drc          3 of 3 items passed, 2050 s
   PASS  mutants      2 of 2 items passed, 2206 s
   PASS  goals        4 of 4 items passed, 0 s          (power_mw 38.846, at most 39.8)
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_point=48 bench_output_points=3346 synth_cells=35466 die_area_um2=27626
     core_area_um2=26906 cell_area_um2=6981.6 wire_length_um=2.7539e+05 power_mw=38.846 period_ns=0.833
     setup_slack_ns=0.034546 hold_slack_ns=0.008194 timed_endpoints=43510 exceptions=16
     excepted_endpoints=1298 max_delays_ns=0.833
   SIGNOFF PASS pfe_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   power_breakdown: PASS 35.717 mW summed against power_mw 35.717, logic 15.301 mW
   power_breakdown: PASS 38.846 mW summed against power_mw 38.846, logic 16.648 mW
   make signoff exit 0 in 2406 s

   6_final.def: OK
   6_final.v: OK
   loop_report: PASS at grade 1g2: ... accumulate setup: loop 59.2 (cell 712, wire 3), control 42.8 (cell 723, wire 7), data 48.9 (cell 722, wire 3) ...; weight_bus setup: data 470.4 (cell 240, wire 61); weight_bus hold: data 159.3 (cell 196, wire 1) ps
   clock_report: PASS clk ss insertion 202 to 221 ps, spread 19; clk ff insertion 125 to 138 ps, spread 14; ... 9600 of 10156 flops behind 544 clock gates (94.5%)
   vt_share: PASS SLVT 3168 of 41899 cells = 7.6% (limit 28%), LVT 38731, RVT 0
   router_drc: PASS no violation in build/pfe/6_final.def, counted or not
   scan_shift: PASS 16 chains of 359 to 653 flops, 10152 in all, 1024 bits shifted out as shifted in
   xprop: PASS 5 control outputs known in 4500 samples over 3000 ns after both resets, clk at 909 ps
   xprop: PASS 5 control outputs known in 4801 samples over 3000 ns after both resets, clk at 833 ps
   revision_eco: PASS ID reads built 50460013, moved 504600ec with every revision bit moved to its other tie
   views_check: PASS 354 ports alike in pfe.v, pfe.lef, 2 models and 4 SDC; ... models within 3.0 ps of the flat timing (largest -0.6 ps, scan_out setup at func_1g2 ss); 14 s
   lef_pins: PASS build/pfe/views/pfe.lef equals checks/release_1_3_lef_pins.txt: pfe SIZE 191.97 BY 143.91, 356 pins, 546 shapes, 38 OBS shapes

Stage times of the build (``build/pfe/times.txt``): synthesis 7 s, floorplan, scan swap and grid
6 s, placement, stitching and spares 14 s, clock tree 26 s, routing and fill 22 s, finishing 35 s,
views 12 s (both grades' constraints included).

The clocks check holds the port registers at the mean clock arrival: the worst at SS is
``u_requant.u_unit_low.select_scale[13]``, now behind a gate, 10.1 ps from the mean of 215.1 ps
(limit 41.7 ps at 1.2 GHz). Both loops keep one cycle with no exception at both grades, with the
insertion of their new gates counted in the loop report's launch latency.

Measure first
-------------

``checks/power_breakdown.py`` reads a sign-off run's ``power/instances.tsv`` and power_mw, sums the
table by unit (the first part of a ``u_*`` name; the tree builder's ``clkbuf_*`` cells as the clock
tree; every other top-level cell, the repair, hold, port and scan buffers and the spares, as top
level) and by class (flops, clock gates, clock-tree cells, combinational, macros, physical), adds
the SRAM figures of the grade's limits (15.00 mW at 1.1 GHz, 16.40 mW at 1.2 GHz), and fails unless
the sum lies within 1% of power_mw, or on a table it cannot read. On the sign-off power check of a
rebuild of release 1.4 (commit 3221ed1, final DEF and netlist as R16's digests; ``signoff run -j 4
signoff/NAME.toml --only power``, 419 s) it gave 38.008 and 41.345 mW, power_mw itself, with a
logic share of 17.647 and 19.206 mW: the figures of the plan. ``tests/test_power_breakdown.py``
sees it fail on ten doctored copies (a line short of a column, a word for a number, a total that is
not the sum of its parts, a changed header, the requantizer's lines removed, no instance, the
weight macro removed, no table, no power_mw, and the 1.1 GHz run read with the 1.2 GHz figures,
3.9% off).

The levers
----------

Each lever was measured on a routed build of its own with the sign-off's power check (``--only
power``, its own ``--out``), which is stronger than a placement estimate and took about 7 minutes a
grade; the full flow from RTL to the final database takes about 3 minutes.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Build, 1.1 GHz
     - power_mw
     - logic
     - Taken
   * - release 1.4 rebuilt (R16's digest)
     - 38.008
     - 17.647
     - the reference
   * - the weight stage alone (capture flops removed, address one cycle later)
     - 36.975
     - 16.576
     - yes: -1.033 mW (wrapper's flops -0.545, clock tree -0.362, top-level buffers -0.133)
   * - both levers with a per-row enable of the window's dirty bits and of ``pending_slots``
     - 35.454
     - 15.098
     - the two enables no: synthesis gave neither register a gate (each dirty bit has its own set, so no bits share an enable; for ``pending_slots`` its report gives no reason), and the window's flops stayed at 0.429 mW; both were taken out
   * - both levers, the release (R17)
     - 35.717
     - 15.301
     - yes: -2.291 mW; -0.263 mW against the build above, the spread between two layouts of almost the same netlist (lane array combinational +0.158, weight macro model +0.058)
   * - the release with ``repair_timing -recover_power 100`` after the tree's setup repair
     - 35.702
     - -
     - no: -0.015 mW, within the spread between builds, for 5,835 cells resized; left out

The clock gates' share of the saving (about 1.26 mW, the release less the weight stage alone) falls
in gather (-0.55 mW), binning (-0.31 mW), requantization (-0.16 mW: flops -0.25 mW, its 36 new clock
gates +0.15 mW) and the clock tree. No clock tree setting was changed: the tree's power fell by
0.58 mW with 1,074 fewer flops on the free clock and 63 fewer tree buffers, with a skew of 19 ps
and insertion of 202 to 221 ps at SS (R16: 22 ps, 198 to 220 ps). Larger or fewer buffers reach only
the buffers' internal share (1.21 mW in R16), and no build was made for them.

Power breakdown, before and after
---------------------------------

``build/signoff/power_breakdown_pfe.txt`` and ``power_breakdown_pfe_1g2.txt`` of the clean run,
against the rebuild of release 1.4, in mW:

.. code-block:: text

   1.1 GHz
   before and after, mW
   part	before	after	change
   clock tree	3.493	2.916	-0.578
   top level	0.838	0.830	-0.008
   u_ahb_regs	0.107	0.107	+0.001
   u_bank_array	1.540	1.539	-0.002
   u_binning	0.386	0.076	-0.310
   u_engine	0.282	0.272	-0.011
   u_feature_out	0.633	0.614	-0.019
   u_gather	0.731	0.180	-0.551
   u_lane_array	6.833	6.704	-0.129
   u_mac_ctrl	0.150	0.158	+0.008
   u_point_in	0.050	0.048	-0.002
   u_requant	3.079	2.916	-0.163
   u_reset_compute	0.006	0.006	+0.000
   u_reset_fabric	0.002	0.002	+0.000
   u_weight_mem	4.442	3.912	-0.530
   u_window	0.437	0.438	+0.001
   class flops	8.146	6.465	-1.681
   class clock gates	0.628	0.719	+0.091
   class clock-tree cells	3.493	2.916	-0.578
   class combinational	5.379	5.201	-0.178
   class macros	5.361	5.415	+0.054
   class physical	0.000	0.000	+0.000
   logic	17.647	15.301	-2.345
   SRAM figures of the limits	15.000	15.000	+0.000
   power_mw	38.008	35.717	-2.291
   logic change			-13.3%
   power_breakdown: PASS 35.717 mW summed against power_mw 35.717, logic 15.301 mW
   
   1.2 GHz
   before and after, mW
   part	before	after	change
   clock tree	3.802	3.171	-0.631
   top level	0.906	0.898	-0.008
   u_ahb_regs	0.106	0.107	+0.001
   u_bank_array	1.587	1.585	-0.002
   u_binning	0.421	0.083	-0.338
   u_engine	0.307	0.296	-0.012
   u_feature_out	0.689	0.669	-0.021
   u_gather	0.797	0.196	-0.601
   u_lane_array	7.444	7.304	-0.140
   u_mac_ctrl	0.163	0.172	+0.008
   u_point_in	0.054	0.052	-0.002
   u_requant	3.354	3.176	-0.178
   u_reset_compute	0.006	0.006	+0.000
   u_reset_fabric	0.002	0.002	+0.000
   u_weight_mem	4.829	4.251	-0.578
   u_window	0.476	0.478	+0.001
   class flops	8.872	7.038	-1.834
   class clock gates	0.682	0.782	+0.100
   class clock-tree cells	3.802	3.171	-0.631
   class combinational	5.850	5.656	-0.193
   class macros	5.739	5.798	+0.059
   class physical	0.000	0.000	+0.000
   logic	19.206	16.648	-2.558
   SRAM figures of the limits	16.400	16.400	+0.000
   power_mw	41.345	38.846	-2.500
   logic change			-13.3%
   power_breakdown: PASS 38.846 mW summed against power_mw 38.846, logic 16.648 mW
   
   by unit and class, 1.1 GHz, R17
   power by unit and class, mW
   unit	flops	clock gates	clock-tree cells	combinational	macros	physical	total
   clock tree	0.000	0.000	2.916	0.000	0.000	0.000	2.916
   top level	0.000	0.000	0.000	0.830	0.000	0.000	0.830
   u_ahb_regs	0.062	0.011	0.000	0.034	0.000	0.000	0.107
   u_bank_array	0.000	0.009	0.000	0.006	1.524	0.000	1.539
   u_binning	0.053	0.021	0.000	0.002	0.000	0.000	0.076
   u_engine	0.131	0.029	0.000	0.112	0.000	0.000	0.272
   u_feature_out	0.415	0.147	0.000	0.052	0.000	0.000	0.614
   u_gather	0.071	0.080	0.000	0.029	0.000	0.000	0.180
   u_lane_array	3.593	0.052	0.000	3.059	0.000	0.000	6.704
   u_mac_ctrl	0.096	0.022	0.000	0.039	0.000	0.000	0.158
   u_point_in	0.027	0.020	0.000	0.001	0.000	0.000	0.048
   u_requant	1.580	0.305	0.000	1.031	0.000	0.000	2.916
   u_reset_compute	0.006	0.000	0.000	0.000	0.000	0.000	0.006
   u_reset_fabric	0.002	0.000	0.000	0.000	0.000	0.000	0.002
   u_weight_mem	0.000	0.018	0.000	0.003	3.891	0.000	3.912
   u_window	0.429	0.007	0.000	0.002	0.000	0.000	0.438
   all units	6.465	0.719	2.916	5.201	5.415	0.000	20.717

R16 against R17
---------------

R16 is release 1.4. Both runs' figures at both grades come from one build and layout each.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - R16, 1.1 / 1.2 GHz
     - R17, 1.1 GHz
     - R17, 1.2 GHz
     - Cause
   * - power at TT (SRAMs, leakage)
     - 38.01 (20.36, 1.263) / 41.35 mW (22.14)
     - 35.72 mW (20.42, 1.256)
     - 38.85 mW (22.20)
     - the two levers; the SRAM models draw 0.05 mW more with the macro's outputs on the bus
   * - setup at SS
     - +109.1 / +33.1 ps
     - +110.5 ps
     - +34.5 ps
     - new synthesis and layout against 833 ps; the grades differ by the 76 ps of period
   * - hold at FF
     - +11.1 ps
     - +8.2 ps
     - +8.2 ps
     - new placement and hold repair; worst from ``u_gather.gather_address[8]`` to bank 1's address pin
   * - depth-test loop, worst start class, setup / hold
     - +200.7 (data) / +124.7 ps; hold +18.0
     - +172.3 (control, cell 653, wire 7) / +22.5 ps
     - +96.3 (control)
     - ``forward_recent`` now loads under ``data_valid``, and the worst class is its path into ``update_word``
   * - accumulate loop, worst start class, setup / hold
     - +151.1 / +75.1 (clear, cell 672) / +23.0 ps
     - +118.8 (clear, cell 723, wire 7) / +23.1 ps
     - +42.8 (clear)
     - the same RTL synthesized anew: 51 ps more cell delay from ``product_clear``
   * - weight bus, setup / hold
     - +695.9 / +619.9 ps, hold +12.8 (capture flops to groups)
     - +546.4 / +159.3 ps (macro to groups, cell 240, wire 61)
     - +470.4 ps
     - the path now starts at the macro's clock pin; its clock-to-output (218 ps, derated at SS) is the cell share
   * - ``m_axis_tready`` setup at SS (flat, views check)
     - +124.1 / +48.1 ps
     - +126.7 ps
     - +50.7 ps
     -
   * - synthesized cells
     - 35,784
     - 35,466
     - same
     - 256 capture flops and the pipelines' muxes gone, gates added
   * - final cells
     - 41,582
     - 41,899
     - same
     - more hold buffers after repair
   * - cell area
     - 7,052.3 um2
     - 6,981.6 um2
     - same
     - -1.0%
   * - spare cells
     - 561, 1.49% of 37,636
     - 561, 1.50% of 37,380, all free
     - same
     -
   * - gated flops, clock gates
     - 8,776 of 10,406 (84.3%), 474
     - 9,600 of 10,156 (94.5%), 553
     - same
     - data fields of binning, gather and requantization gated; 256 capture flops gone
   * - SLVT share
     - 9.2%
     - 7.6%
     - same
     - timing repair's choice
   * - IR drop, VDD / VSS
     - 1.23 / 1.22% and 1.34 / 1.33%
     - 1.24% / 1.23%
     - 1.36% / 1.34%
     - not analysed; the drop follows the placement's current as well as its total. The SoC's share falls from 1.65% to 1.64%
   * - wire length
     - 275,150 um
     - 275,388 um
     - same
     - new placement
   * - clock skew, ``clk``, insertion at SS
     - 22 ps, 198 to 220 ps
     - 19 ps, 202 to 221 ps
     - same tree
     - new tree with fewer free sinks
   * - router's rule check of the final DEF, global route
     - 0; one edge 1 track over adjusted capacity
     - 0; one edge 1 track over adjusted capacity (vertical, near x 117, y 78 um)
     - same
     -
   * - coverage, lines / branches
     - 99.8% (995 of 997) / 98.9% (445 of 450)
     - 99.8% (1,011 of 1,013) / 99.0% (475 of 480)
     - same
     - new enables and the address stage add lines and branches
   * - mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
     - same
     - survivors 13 and 101, as before
   * - sustained rate
     - 48.00 cycles a point
     - 48.00 (22.9 M points/s)
     - 48.00 (25.0 M points/s)
     -
   * - scan shift, four-state simulation, ID
     - 16 chains, pass, 0x50460013
     - 16 chains of 359 to 653 flops, pass at 909 ps, 0x50460013
     - pass at 833 ps
     -

Digests
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - sha256 (R17, ``build/pfe``)
   * - final DEF
     - ``911207d86d9c913325ef667514fc59b3837a9d370f964ecb7f4feab18a54b8bc``
   * - final netlist
     - ``6a2e654295d948d51185dd944b6f5f020621c0806ecd0daf231d4d367790dc91``

These are the digests in ``flow/release_1_5.sha256``, written by ``make release-digest`` from the
working build. The working build, both record builds and the clean run gave them. GDS digests
differ from build to build, because the stream holds its date.

Record
------

power_mw moves by 6% at both grades, beyond the record check's 2%, so ``signoff run -j 4
signoff/NAME.toml --record`` of both configurations ran first, each on a build of commit f4b68d0
whose final DEF and netlist are the release's (the 1.2 GHz one in a second checkout, so that the
two runs did not write the same file), side by side: both SIGNOFF PASS with 28 checks passed and
the record written, and ``runs/signoff.csv`` took the rows of both (commit 05f1480).

Release
-------

``signoff run --release`` of both configurations then ran on the clean run's build, each into its
own folder and side by side (``signoff run -j 4 signoff/NAME.toml --release --out
build/signoff_release/NAME``, empty ``HOME``, two DRC draws and ``make test-back-checks`` beside
them), and both passed with the same figures and nothing open: ``pfe`` in 2,101 s and ``pfe_1g2``
in 2,158 s, ``SIGNOFF PASS pfe: 29 passed`` and ``SIGNOFF PASS pfe_1g2: 29 passed``, goals 4 of 4
and record 17 of 17 in each.

DRC draws
---------

The layout is new on every layer, so the drc check was drawn on it again: the sign-off draw (the
clean run's, seed 0, the same 60 windows in both configurations) and seeds 1 to 10, each in a run
of its own (``signoff run -j N signoff/pfe.toml --only drc --seed N --out build/drc_seedN`` on the
working build, whose final DEF and netlist are the release's; 14 to 21 minutes each, two side by
side at two or three threads beside the other runs), tabled with ``runs/drc_windows.py`` with the
keep-out's windows listed (0, 1, 2, 20, 21, 22, 40, 41, 42):

.. code-block:: text

   seed	windows	new	markers	stock_markers	covered	share	listed_new	listed_covered
   0	60	60	0	71536	60	20.0%	0	0 of 9
   1	60	28	0	68597	88	29.3%	0	0 of 9
   2	60	19	0	71111	107	35.7%	1	1 of 9
   3	60	16	0	70914	123	41.0%	0	1 of 9
   4	60	10	0	67467	133	44.3%	0	1 of 9
   5	60	10	0	69670	143	47.7%	0	1 of 9
   6	60	4	0	70144	147	49.0%	0	1 of 9
   7	60	10	0	66818	157	52.3%	0	1 of 9
   8	60	8	0	65027	165	55.0%	0	1 of 9
   9	60	4	0	67405	169	56.3%	0	1 of 9
   10	60	3	0	68647	172	57.3%	0	1 of 9
   listed windows not checked: 0 2 20 21 22 40 41 42

Every draw found 0 markers outside the rules that stock blocks break too. The eleven draws checked
172 of the die's 300 windows of 10 um (57.3%), short of the 90% aimed at: the draws overlap, and
the last four added 25 windows together, so the draws were stopped at seed 10 (two more queued
draws were not started). Of the windows along the square's edges only window 1 was checked, by
seed 2; windows 0, 2, 20, 21, 22, 40, 41 and 42 were never drawn, as in R16. The band there is
held by the keep-out check of the GDS and the router's rule check of the final DEF, not by the
deck. The four windows that the trial's wiring crosses were not tabled, since the trial is never
shipped.

The trial change
----------------

``make trial`` on the release's final database (working build; the same runs in ``make ci``):

.. code-block:: text

   spare running_inverter: spare_12_inverter_2 (INVx2_ASAP7_75t_L), 12.3 um from what it serves
   base release 1.5, revision 0x13 to 0x14
   layers of the new wiring: M1 M2 M3 M4 M5
   drc windows crossed (4): 209 210 230 231
   metal_eco: PASS 9 pin edits, 1 spares, 9 nets rerouted, cells and every other net as in the base
   bench_runs: PASS 12 runs of pfe_tb.sv at 0.909 ns
   revision_eco: PASS ID reads built 50460014, moved 504600eb with every revision bit moved to its other tie
   eco_paths: PASS worst setup 2144.4 ps through u_ahb_regs._0031_ at ss, worst hold 22.9 ps through u_ahb_regs._0031_ at ff
   trial equivalence: exit 0, equivalent (the tool's own line is in the build log)
   test-trial: PASS every trial check failed on its bad input

The edit list names the read inverter by its new synthesized name, ``u_ahb_regs._0610_``; with
release 1.4's ``_0618_`` the stage stopped (``u_ahb_regs._0618_ has no pin A``).

Proofs
------

The window's proofs read ``pfe_binning`` and ``pfe_gather``, which changed. On release 1.5's RTL,
gather_rule (5 s), point_in_rule (under 1 s), m101_rules_induct (12 s) and m101_hints_pdr (23 s)
hold, and control_bmc fails at step 1, as before (``checks/proofs/window_miter.sby``, ``MUTANTS``
from ``checks/proofs/mutate.py``). The other tasks were not run again.

Project checks and bad inputs
-----------------------------

``make test-back-checks`` passed on the clean run's build (468 s, beside the two ``--release``
runs), with every check failing on its bad input: the four-state simulation on an open reset, scan
shift on a cut chain and a flop held out of shift, the keep-out check on its four doctored layouts
and five bad inputs, the grid stage on the rows left in, the router's rule check on the M5
obstruction raised into the stacks, the SLVT share at a 1% limit, the ID read on a wrong and a
missing tie, the clock report on a placed database and a bypassed gate, the loop report on a
missing database and a misspelt pattern, the views read-back on eleven doctored views, the LEF pin
check on its fifteen cases, the release digest on a DEF with one spare moved, the bench without
its case folder, the power breakdown on its ten doctored tables (new in release 1.5), and the
trial's seven bad inputs, its patched testbench on the release's RTL among them.

CI
--

``make ci`` runs what it ran in release 1.4 (the model's tests, the lock, design, bench, coverage and
mutant checks, the flow through placement with the floorplan check and its bad inputs, the
placed equivalence, the early sign-off of both grades, the final database held to the digest, the
views check at both grades, the LEF pin check with its cases, the keep-out and router checks, the
ID read and the trial with its bad inputs). ``.ci/run`` on a clean clone of commit 5de97f3 (the
README's commit, after this record's) with an empty ``HOME`` on an idle machine passed in 772 s and
reproduced the release's digest: the mutant check took 147 s and the early sign-off of each grade
about 105 s, one after the other. Release 1.4's CI took 570 s on commit 5a8d597; the difference was
not broken down further. The commit that gives this time changes documents only.

Not checked
-----------

- DRC windows never drawn by the deck (above).
- The window's dirty bits stay on the free clock (0.43 mW), since neither synthesis nor the
  window's proofs take a gate per row.
- The levers were measured one build each; the spread between two layouts of almost the same
  netlist was 0.26 mW at 1.1 GHz, so figures below that are not told apart from it.
- The RTL comparison of the sign-off rests on 20,000 random cycles for 628 of 32,161 compare
  points, as in R16.
- Survivors 13 and 101, ASAP7 LVS by metal only, SRAM estimates and glitch power, as in R16.
