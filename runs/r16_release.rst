R16: release 1.4, one layout closed at 1.2 GHz and signed off at both grades
=============================================================================

Release 1.4 lays release 1.3's function out again, closed against the SoC's faster grade of the
compute clock, 1.2 GHz (833 ps), and signs the one layout off at both grades:
``signoff/pfe.toml`` at 1.1 GHz with its limits and constraints unchanged, and
``signoff/pfe_1g2.toml`` at 1.2 GHz with the locked limits of that grade, a design file of its own
(``design_1g2.json``, ``clk`` at 0.833 ns) and both modes' constraints at 833 ps
(``constraints/pfe_func_1g2.sdc``, ``pfe_shift_1g2.sdc``). The RTL, model, testbench, cases and ID
(0x5046_0013) are release 1.3's, and the testbench and its cases equal the lock.

Commit 856d3fa was cloned into an empty folder and built with ``make signoff`` (24 December, from
06:38, four threads a run). The flow built the release from ``rtl/`` to its final database, GDS,
views and pictures in ``build/pfe`` and checked its final DEF and netlist against
``flow/release_1_4.sha256``. The project's checks passed, and the two configurations were signed
off side by side, each in its own folder (``build/signoff/pfe``, ``build/signoff/pfe_1g2``).
Both gave SIGNOFF PASS with 29 checks passed, the record of 17 figures among them, and
``make signoff`` ended with exit 0 after 2,457 s: the two sign-off runs took 2,199 s and 2,223 s
side by side, and the build, views and back-checks the 234 s before them.

``signoff run --release`` of both configurations then ran on the same build, each into its own
folder and side by side (``signoff run -j 4 signoff/NAME.toml --release --out
build/signoff_release/NAME``), and both passed with the same figures and nothing open: ``pfe`` in
1,959 s and ``pfe_1g2`` in 1,983 s, ``SIGNOFF PASS pfe: 29 passed`` and ``SIGNOFF PASS pfe_1g2:
29 passed``, record 17 of 17 in each. A first pair of ``--release`` runs had been started beside
``make signoff`` once the views were written; with two DRC draws also running, 41 of the
machine's 47 GB were in use, so the draws and that pair were stopped before their DRC step and
the pair was run again after ``make signoff`` had ended. ``make test-back-checks`` ran beside the
second pair.

.. code-block:: text

   signoff run -j 4 signoff/pfe.toml --out build/signoff/pfe                      (2,199 s)
   PASS  slack        45 of 45 items passed, 398 s
   PASS  power        4 of 4 items passed, 1326 s
   PASS  ir           2 of 2 items passed, 1549 s
   PASS  drc          3 of 3 items passed, 2074 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_point=48 bench_output_points=3346 synth_cells=35784 die_area_um2=27626
     core_area_um2=26906 cell_area_um2=7052.3 wire_length_um=2.7515e+05 power_mw=38.008 period_ns=0.909
     setup_slack_ns=0.10913 hold_slack_ns=0.011133 timed_endpoints=44352 exceptions=16
     excepted_endpoints=1298 max_delays_ns=0.9
   SIGNOFF PASS pfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run -j 4 signoff/pfe_1g2.toml --out build/signoff/pfe_1g2              (2,223 s)
   PASS  slack        45 of 45 items passed, 607 s
   PASS  power        4 of 4 items passed, 1107 s
   PASS  ir           2 of 2 items passed, 1267 s
   PASS  drc          3 of 3 items passed, 2066 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_point=48 bench_output_points=3346 synth_cells=35784 die_area_um2=27626
     core_area_um2=26906 cell_area_um2=7052.3 wire_length_um=2.7515e+05 power_mw=41.345 period_ns=0.833
     setup_slack_ns=0.033127 hold_slack_ns=0.011133 timed_endpoints=44352 exceptions=16
     excepted_endpoints=1298 max_delays_ns=0.833
   SIGNOFF PASS pfe_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make signoff exit 0 in 2457 s

   6_final.def: OK
   6_final.v: OK
   loop_report: PASS at grade 1g2: ... accumulate setup: loop 83.0 (cell 687, wire 3), control 75.1 (cell 672, wire 4), data 85.3 (cell 685, wire 2) ...
   clock_report: PASS clk ss insertion 198 to 220 ps, spread 22; clk ff insertion 122 to 139 ps, spread 17; ... 8776 of 10406 flops behind 465 clock gates (84.3%)
   vt_share: PASS SLVT 3807 of 41582 cells = 9.2% (limit 28%), LVT 37775, RVT 0
   router_drc: PASS no violation in build/pfe/6_final.def, counted or not
   scan_shift: PASS 16 chains of 359 to 670 flops, 10402 in all, 1024 bits shifted out as shifted in
   xprop: PASS 5 control outputs known in 4500 samples over 3000 ns after both resets, clk at 909 ps
   xprop: PASS 5 control outputs known in 4801 samples over 3000 ns after both resets, clk at 833 ps
   revision_eco: PASS ID reads built 50460013, moved 504600ec with every revision bit moved to its other tie
   views_check: PASS 354 ports alike in pfe.v, pfe.lef, 2 models and 4 SDC; ... models within 3.0 ps of the flat timing (largest -0.6 ps, AHB outputs setup at ss); 14 s
   lef_pins: PASS build/pfe/views/pfe.lef equals checks/release_1_3_lef_pins.txt: pfe SIZE 191.97 BY 143.91, 356 pins, 546 shapes, 38 OBS shapes

Stage times of the build (``build/pfe/times.txt``): synthesis 6 s, floorplan, scan swap and grid
6 s, placement, stitching and spares 14 s, clock tree 38 s, routing and fill 32 s, finishing 40 s,
views 16 s (both grades' constraints included).

Closure at 833 ps
-----------------

The plan expected to start from R15's layout less 76 ps, about -23 ps in the high requantization
unit's product registers, with the accumulate loop near +11 ps and the feature output's ready path
near +14 ps. That start never occurred. Synthesis reads the flow's constraints, and with the
1.2 GHz constraints it mapped the design for 833 ps: 35,784 cells against 35,501, and after
layout 0.9% more cell area and 9.2% of cells in SLVT against 7.1%. The first placement met 833 ps
with ideal clocks, and its report by unit and loop read:

.. code-block:: text

   wns_ps	21.1
   worst	u_requant	21.1	u_requant.u_unit_low.product_low[29]$_DFF_P_/D
   worst	u_lane_array	37.9	u_lane_array.g_group[0].u_group.g_lane[1].u_lane.product[14]$_DFF_P_/D
   worst	u_feature_out	39.4	u_feature_out.back_idle$_SDFF_PP1_/D
   worst	outputs	106.2	m_axis_tuser[5]
   worst	u_binning	117.2	u_binning.update_word[17]$_DFF_P_/D
   loop	depth_test	182.3	491.1	3.6	u_binning.update_word[26]$_DFF_P_/QN	u_binning.update_word[17]$_DFF_P_/D
   loop	accumulate	45.0	668.3	1.7	u_lane_array.g_group[1].u_group.g_lane[2].u_lane.acc[0]$_DFF_P_/QN	...acc[23]$_DFF_P_/D

Every class that the plan named was positive at placement: the requantization products (+21.1 ps),
the accumulate loop (+45.0 ps from the loop register, cell 668 ps, wire 2 ps), the feature output's
ready path to ``back_idle`` (+39.4 ps) and its outputs (+106.2 ps), and the depth-test loop
(+182.3 ps). The clock tree stage (flow setup +20.1 ps, hold +14.9 ps) and routing (+20.3 ps,
+12.3 ps) followed, and the first routed layout (flow report +26.5 ps setup at SS, +10.4 ps hold
at FF, 0 router violations) was signed off at both grades with no fix. No class needed the three
attempts that the plan allowed, no placement fence, manual sizing or skew was used, and the port
registers sit at the mean clock arrival that the clocks check holds (port skew 11.3 ps on ``clk``,
limit 41.65 ps at 1.2 GHz). The keep-out band, the grid and the macro placement are release 1.3's,
and the LEF's SIZE, pin shapes and obstructions equal release 1.3's (``checks/lef_pins.py``).

Global routing ended with one gcell edge on M5 one track over the adjusted capacity (108% of what
detailed routing can fill at (114.0, 78.7) um, 0.0% of the die above 100%, no edge short of
physical tracks), as R15 ended with two; detailed routing left no violation, and the router's rule
check of the final DEF finds none, counted or not.

R15 against R16
---------------

R15 is release 1.3 at 1.1 GHz. R16's figures at both grades come from the same build and layout.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - R15, 1.1 GHz
     - R16, 1.1 GHz
     - R16, 1.2 GHz
     - Cause
   * - setup at SS
     - +53.3 ps
     - +109.1 ps
     - +33.1 ps
     - synthesis and repair against 833 ps; the grades differ by the 76 ps of period
   * - hold at FF
     - +9.4 ps
     - +11.1 ps
     - +11.1 ps
     - new placement and hold repair; hold does not depend on the period
   * - worst setup path at SS
     - high requantization products
     - ``u_unit_low.sum_scale[4]`` to ``product_low[29]``
     - the same path
     - low requantization unit's product now the worst
   * - depth-test loop, worst start class, setup / hold
     - +136.7 (control) / +20.2 ps
     - +200.7 (data, cell 631, wire 11) / +18.0 ps
     - +124.7 (data) / +18.0 ps
     - synthesis for 833 ps
   * - accumulate loop, worst start class, setup / hold
     - +86.9 (clear, cell 753, wire 3) / +20.8 ps
     - +151.1 (clear, cell 672, wire 4) / +23.0 ps
     - +75.1 (clear) / +23.0 ps
     - synthesis for 833 ps: 81 ps less cell delay on the path from the clear
   * - weight bus, setup / hold
     - +693.0 / +12.7 ps
     - +695.9 / +12.8 ps
     - +619.9 / +12.8 ps
     -
   * - ``m_axis_tready`` setup at SS (flat, views check)
     - not tabled
     - +124.1 ps
     - +48.1 ps
     - the plan's estimate for 833 ps was about +14 ps
   * - synthesized cells
     - 35,501
     - 35,784
     - same
     - synthesis against 833 ps
   * - final cells
     - 41,492
     - 41,582
     - same
     - as above
   * - cell area
     - 6,989.3 um2
     - 7,052.3 um2
     - same
     - synthesis for 833 ps (+0.9%)
   * - spare cells
     - 561, 1.51% of 37,060, all free
     - 561, 1.49% of 37,636, all free
     - same
     -
   * - gated flops
     - 8,776 of 10,406
     - 8,776 of 10,406
     - same
     -
   * - SLVT share
     - 7.1%
     - 9.2%
     - same
     - SLVT on the paths synthesized for 833 ps
   * - power at TT (SRAMs, leakage)
     - 37.88 mW (20.37, 1.249)
     - 38.01 mW (20.36, 1.263)
     - 41.35 mW (22.14, 1.263)
     - the faster layout costs 0.12 mW at 1.1 GHz; 1.2 GHz runs the workload 9% faster
   * - IR drop, VDD / VSS
     - 1.24% / 1.22%
     - 1.23% / 1.22%
     - 1.34% / 1.33%
     - the 1.2 GHz figures bind the SoC's share (up to 1.65%)
   * - wire length
     - 271,003 um
     - 275,150 um
     - same
     - new placement
   * - clock skew, ``clk``, insertion at SS
     - 18 ps, 191 to 210 ps
     - 22 ps, 198 to 220 ps
     - same tree
     - new tree
   * - router's rule check of the final DEF
     - 0
     - 0
     - same
     -
   * - keep-out check
     - pass, nearest shapes 333 nm above
     - pass, nearest shapes 333 nm above
     - same
     - band and grid as release 1.3's
   * - coverage, lines / branches
     - 99.8% / 98.9%
     - 99.8% / 98.9%
     - 99.8% / 98.9%
     -
   * - mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
     - survivors 13 and 101 as before
   * - sustained rate
     - 48.00 cycles a point
     - 48.00 (22.9 M points/s)
     - 48.00 (25.0 M points/s)
     -
   * - scan shift, four-state simulation, ID
     - 16 chains, pass, 0x50460013
     - 16 chains, pass at 909 ps, 0x50460013
     - 16 chains, pass at 833 ps, 0x50460013
     -

Digests
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - sha256 (R16, ``build/pfe``)
   * - final DEF
     - ``4c16710185a00f6519f465d50430ec128f92746c0fd5223856b2d58e491ece72``
   * - final netlist
     - ``9c0b0f0b8ff3a1e376fba93b9e4bebaedca7208d97af30c35c87c7872599075d``

These are the digests in ``flow/release_1_4.sha256``, written by ``make release-digest`` from the
working build. The clean run and the working build gave them. GDS digests differ from build to
build, because the stream holds its date.

Sign-off of both grades
-----------------------

``--record`` of both configurations ran on the working build (each in its own folder and, for the
1.2 GHz grade, from a second checkout of the same commit, so that the two runs did not write the
same file at once), side by side with four threads each, in about 2,130 s and 2,180 s (their last
checks, the mutants, ended at 2,124 s and 2,179 s), and ``runs/signoff.csv`` took the rows of both. Both gave SIGNOFF PASS with
28 checks passed and the record written. The figures named 1.2 GHz in the table are those of
``signoff/pfe_1g2.toml``: its bench runs ``clk`` at 834 ps (the bench's 1 ps precision), its power
workload at the same clock, and the power check accepted it against the SDC's 833 ps.

DRC draws
---------

The layout is new on every layer, so the drc check was drawn on it again: the sign-off draw (the
clean run's, seed 0, the same 60 windows in both configurations) and seeds 1 to 10, each in a run
of its own (``signoff run -j N signoff/pfe.toml --only drc --seed N --out build/drc_seedN`` on the
working build, whose final DEF and netlist are the release's; 9 to 22 minutes each, two or three
side by side), tabled with ``runs/drc_windows.py`` with the keep-out's windows listed:

.. code-block:: text

   seed	windows	new	markers	stock_markers	covered	share	listed_new	listed_covered
   0	60	60	0	73952	60	20.0%	0	0 of 9
   1	60	29	0	70216	89	29.7%	0	0 of 9
   2	60	19	0	74815	108	36.0%	0	0 of 9
   3	60	17	0	73693	125	41.7%	0	0 of 9
   4	60	10	0	69426	135	45.0%	0	0 of 9
   5	60	8	0	71957	143	47.7%	0	0 of 9
   6	60	4	0	71168	147	49.0%	0	0 of 9
   7	60	6	0	69500	153	51.0%	0	0 of 9
   8	60	7	0	67961	160	53.3%	0	0 of 9
   9	60	6	0	68462	166	55.3%	1	1 of 9
   10	60	5	0	71682	171	57.0%	0	1 of 9
   listed windows not checked: 0 2 20 21 22 40 41 42

Every draw found 0 markers outside the rules that stock blocks break too. The eleven draws checked
171 of the die's 300 windows of 10 um (57.0%), short of the 90% aimed at: the draws overlap, and
the last five added 28 windows together, so the draws were stopped there. Of the windows along the
square's edges only window 1 (the square's east edge beside image bank 0's halo) was checked, by
seed 9; windows 0, 2, 20, 21, 22, 40, 41 and 42 were never drawn. The band there is held by the
keep-out check of the GDS and the router's rule check of the final DEF, not by the deck. The five
windows that the trial's wiring crosses were not tabled, since the trial is never shipped.

The trial change
----------------

``make trial`` on the release's final database (working build, in ``make ci``):

.. code-block:: text

   eco_patch: PASS 5 files patched, copy in build/pfe_trial/src
   118 passed
   bench_runs: PASS 12 runs of pfe_tb.sv at 0.909 ns
   metal_eco: PASS 9 pin edits, 1 spares, 9 nets rerouted, cells and every other net as in the base
   revision_eco: PASS ID reads built 50460014, moved 504600eb with every revision bit moved to its other tie
   eco_paths: PASS worst setup 2141.7 ps through u_ahb_regs._0031_ at ss, worst hold 24.6 ps through u_ahb_regs._0031_ at ff
   equivalence of the trial's final netlist with its patched RTL: proved (exit 0)

The read inverter of the running status is ``u_ahb_regs._0618_`` in release 1.4's netlist, where
release 1.3 had ``_0617_``; the old name is now an AND3 of the read logic, so the old edit list
would have reconnected the wrong gate. The trial took ``spare_11_inverter_2``, 13.6 um away. The
patched testbench now runs in ``make ci`` (``checks/bench_runs.py``, twelve runs in 5 s) and its
csr run fails on the release's RTL at the STATUS read, as ``make test-trial`` requires.

Project checks and bad inputs
-----------------------------

``make test-back-checks`` passed on the clean run's build (417 s, beside the two ``--release`` runs),
with every check failing on its bad input: the four-state simulation on an open reset, scan shift on
a cut chain and a flop held out of shift, the keep-out check on a shape 63 nm above the square, one
in the east edge's band, a V3 cut and a cell in the square, the grid stage on the rows left in, the
router's rule check on the M5 obstruction raised into the stacks, the SLVT share at a 1% limit, the ID read on a wrong and a
missing tie, the clock report on a placed database and a bypassed gate, the loop report on a
missing database and a misspelt pattern, the views read-back on eleven doctored views, the LEF pin
check on fifteen cases (a pin moved by 0.144 um, missing or extra, the SIZE and an obstruction
changed, and eight malformed inputs), the release digest on a DEF with one spare moved, the
bench without its case folder, and the trial's seven bad inputs, its patched testbench on the
release's RTL among them.

CI
--

``.ci/run`` on a clean clone of commit 684ca39 with an empty ``HOME`` passed in 635 s, with two
DRC draws of two threads each running at low priority beside it, and reproduced the release's
digest. ``make ci`` now also runs the early sign-off of ``signoff/pfe_1g2.toml``, the views check
under both grades' constraints, the LEF pin check with its fifteen cases and the trial's patched
testbench with its bad input; R15's CI took 706 s on an idle machine. The commits after 684ca39
change documents and run records only. ``.ci/run`` on a clean clone of commit 5a8d597 (this
record's own commit but for this sentence) with an empty ``HOME`` on an idle machine passed in
570 s and reproduced the digest.

Not checked
-----------

- DRC windows never drawn by the deck (above).
- The views check's comparison of the timing models under the 1.2 GHz constraints (commit 88bbabe)
  came after the clean run's commit. It ran on the working build, whose final DEF and netlist are
  the release's, and runs in ``make ci``; the clean run compared them under the 1.1 GHz
  constraints only.
- The RTL comparison of the sign-off rests on 20,000 random cycles for 628 of 32,161 compare
  points, as in R15.
- Survivors 13 and 101, ASAP7 LVS by metal only, SRAM estimates and glitch power, as in R15.
