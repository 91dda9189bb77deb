R20: release 1.8, three RTL faults mended in every macro, all layers laid out again
====================================================================================

Release 1.8 changes the function of all three macros: a point taken as the drain starts is handled
in the drained window, no macro is accessed in scan shift, and the fabric reset clears SHIFT and
MASK two ``hclk`` cycles after CTRL.enable. ID reads 0x5046_0014. ``pfe`` (both grades),
``pfe_compact`` and ``pfe_m128`` were synthesized and laid out again with the flow, settings,
outlines, pins, grids and macro placements of release 1.7; every layout met its targets at the
first pass, so no trial and no repair on the routed database was needed.

Commit b66ab36 was cloned into an empty folder and built with ``make signoff`` (25 December, from
14:10, an empty ``HOME``; extra DRC draws ran at the lowest priority and a bounded proof on one
thread beside it). The flow built ``pfe`` from ``rtl/`` in ``build/pfe``, the compact derivative
from ``pfe``'s netlist in ``build/pfe_compact`` and ``pfe_m128`` from its own sources in
``build/pfe_m128``, each to its final database, GDS, views and pictures and each held to its new
digest file; the project's checks of the three layouts passed, the four configurations were signed
off side by side at three threads each, and the four power breakdowns and ``pfe_m128`` against
``pfe`` were written. All four gave SIGNOFF PASS with 29 checks passed, their goals and the record
of 17 figures among them (not applicable: frozen, antenna, rebuilt, levels, faults), and ``make
signoff`` ended with exit 0 after 4,806 s: the four sign-offs took 3,584 s (``pfe``), 3,665 s
(``pfe_1g2``), 3,139 s (``pfe_compact``) and 3,576 s (``pfe_m128``) side by side.
``signoff run -j 3 --release`` of the four configurations then ran side by side on that build, each
into its own folder (``build/signoff_release/*``), and passed with nothing open:
``SIGNOFF PASS pfe: 29 passed`` (3,746 s), ``SIGNOFF PASS pfe_1g2: 29 passed`` (3,772 s),
``SIGNOFF PASS pfe_compact: 29 passed`` (3,195 s) and ``SIGNOFF PASS pfe_m128: 29 passed``
(3,761 s), each with not applicable: frozen, antenna, rebuilt, levels, faults. ``make
test-back-checks`` then ran on that build and passed in 1,278 s: every check of the layouts failed
on its bad input, the scan-shift check on its four doctored netlists among them (a chip enable
taken ahead of its scan gating on the weight macro and on a bank, a macro of an unknown cell, no
macro), as did the trial metal change's checks on release 1.8's case.

What changed
------------

- ``rtl/pfe_point_in.sv``: ``point_idle`` also needs ``s_axis_tready`` at 0. The port's ready is
  registered from ``run``, so in the first cycle of DRAIN the port can still take a transfer; with
  the queue empty the window's drain flush started in that cycle (``start_flush`` checks only
  ``point_idle``), the point waited behind the flush and then opened a window of its own, which
  the still-set ``flush_all`` flushed again.
- ``rtl/pfe_bank.sv``, ``rtl_m128/pfe_bank.sv``, ``rtl/pfe_weight_mem.sv``: chip enable and write
  enable held at 0 while ``scan_en`` is 1.
- ``rtl/pfe_ahb_regs.sv``: SHIFT and MASK are cleared by a two-stage delay of the internal fabric
  reset (``csr_reset_delay``, on the free clock and listed in
  ``checks/free_clock_registers.txt``), two ``hclk`` cycles after CTRL.enable.
- ``rtl/pfe_revision.sv``: revision 0x14, and the model and testbench with it.
- Tests and checks: ``+test=drain_race`` in ``tb/pfe_tb.sv`` with ``tests/cases/drain_race``
  (``make test-drain-race``), ``checks/proofs/csr_copy.sby`` (``make proof-csr-copy``), the
  scan-shift check's watch of every macro's enables with ``tests/test_scan_shift.py``, and the
  metal-change trial's new case ``tests/cases/eco_trial_1_8``.
- Digest files ``flow/release_1_8.sha256``, ``flow/compact_1_8.sha256`` and ``flow/m128_1_8.sha256``;
  the three earlier files stay as records of their releases.

Each test against the RTL that it guards:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Test
     - Release 1.7's RTL (01d259a)
     - Release 1.8's RTL
   * - drain race, ``pfe`` and ``pfe_m128``
     - FAIL 2 of 2 runs (112 errors each: ``late counter: read 018 gave 0000008d, expected
       0000008e``, ``unexpected beat tuser 0c62271c``, an open pair's point leaving after its window)
     - PASS 2 runs each, 1.1 to 1.3 s
   * - scan shift, ``pfe`` final netlist
     - FAIL on all 18 macro pins (weight macro ``we_in`` high at cycle 160, ``ce_in`` at 161, banks
       from cycle 236)
     - PASS on all three layouts (18 pins of 9 macros at 717 edges; 34 of 17 at 718)
   * - register copies, ``pfe_ahb_regs``
     - bounded check fails at step 5
     - proved (PDR); both covers reached at step 7

The twelve runs of the locked bench pass on the three RTL views with their logs unchanged but for
the ID, and 16 bench and 24 gate-level items pass in each sign-off.

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ``pfe``
     - ``pfe_compact``
     - ``pfe_m128``
   * - synthesized cells (release 1.7)
     - 35,534 (35,466)
     - the same 35,534 (35,466)
     - 35,260 (35,464)
   * - placed setup at the flow's grade, ideal clocks
     - +26.1 ps at 833 ps
     - +73.2 ps at 909 ps
     - +41.4 ps at 909 ps
   * - global route, edges over the adjusted capacity (first routes, after repair)
     - 4, 2 (one track each, with free tracks)
     - 0, 0
     - 1, 0
   * - detailed route, router's check of the final DEF
     - 0, 0
     - 0, 0
     - 0, 0
   * - final cells, cell area
     - 41,055, 6,940.6 um2
     - 41,156, 6,905.4 um2
     - 41,350, 6,955.1 um2
   * - setup at SS / hold at FF (sign-off)
     - +111.9 ps (1.1 GHz), +35.9 ps (1.2 GHz) / +10.3 ps
     - +50.2 ps / +9.6 ps
     - +42.9 ps / +9.5 ps
   * - power on the workload at TT, logic share
     - 35.567 mW, 15.165 mW (1.2 GHz: 38.684, 16.500)
     - 35.409 mW, 14.850 mW
     - 36.350 mW, 14.913 mW
   * - static IR drop VDD / VSS
     - 1.24% / 1.23% (1.2 GHz: 1.35% / 1.34%)
     - 1.26% / 1.26%
     - 1.24% / 1.23%
   * - SLVT share, ``clk`` skew
     - 8.4%, 16 ps
     - 3.4%, 17 ps
     - 5.4%, 19 ps

Against release 1.7, power fell by 0.150 mW for ``pfe`` at 1.1 GHz (logic 15.165 against
15.301 mW) and by 0.083 mW for ``pfe_m128``, and rose by 0.108 mW for ``pfe_compact`` (logic
14.850 against 14.854 mW; the SRAM models' output switching, +0.112 mW, took the rest). ``pfe_m128``'s logic share
stays 1.7% below ``pfe``'s (14.913 against 15.165 mW), within the 2% that its configuration's
bound was set from. The SLVT share of ``pfe`` rose from 7.6% to 8.4% with the new synthesis.

Sign-off
--------

Excerpts of the clean run (``build/signoff/*.log``, ``build/signoff/times.txt``):

.. code-block:: text

   signoff pfe_compact 3139 s, exit 0
   signoff pfe_m128 3576 s, exit 0
   signoff pfe 3584 s, exit 0
   signoff pfe_1g2 3665 s, exit 0
   SIGNOFF PASS pfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pfe_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pfe_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pfe_m128: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures (pfe): bench_cycles_per_point=48 bench_output_points=3346 synth_cells=35534 die_area_um2=27626
     core_area_um2=26906 cell_area_um2=6940.6 wire_length_um=2.6914e+05 power_mw=35.567 period_ns=0.909
     setup_slack_ns=0.11187 hold_slack_ns=0.010305 timed_endpoints=43500 exceptions=16
     excepted_endpoints=1298 max_delays_ns=0.9
   PASS  mutants (pfe)       96.7% all, 95.0% control; survivors 14 and 102
   PASS  mutants (pfe_m128)  93.3% all, 95.0% control; survivors 13, 19 and 102
   PASS  coverage (pfe)      1,013 of 1,015 lines, 475 of 480 branches
   PASS  drc                 0 markers in 60 of 300 windows (pfe, pfe_m128), 45 of 221 (pfe_compact)
   power_breakdown: PASS 35.567 mW summed against power_mw 35.567, logic 15.165 mW, SRAM split of 2 cells within 0.5%
   power_breakdown: PASS 38.684 mW summed against power_mw 38.684, logic 16.500 mW, SRAM split of 2 cells within 0.5%
   power_breakdown: PASS 35.409 mW summed against power_mw 35.409, logic 14.850 mW, SRAM split of 2 cells within 0.5%
   power_breakdown: PASS 36.350 mW summed against power_mw 36.350, logic 14.913 mW, SRAM split of 2 cells within 0.5%
   make signoff exit 0 4806 s

Project checks of the clean run (one macro's lines each; the others' are in ``README.rst``):

.. code-block:: text

   scan_shift: PASS 16 chains of 361 to 653 flops, 10154 in all, 1024 bits shifted out as shifted in, 18 enable pins of 9 macros low at every one of 717 shift edges
   scan_shift: PASS 16 chains of 361 to 654 flops, 10162 in all, 1024 bits shifted out as shifted in, 34 enable pins of 17 macros low at every one of 718 shift edges
   revision_eco: PASS ID reads built 50460014, moved 504600eb with every revision bit moved to its other tie
   clock_report: PASS clk ss insertion 189 to 205 ps, spread 16; ... 9600 of 10158 flops behind 544 clock gates (94.5%)
   vt_share: PASS SLVT 3430 of 41055 cells = 8.4% (limit 28%), LVT 37625, RVT 0
   report_grade: grade 1g2 mode func corner ss setup -31.6 ps hold 32.0 ps     (pfe_compact, reported only)
   report_grade: grade 1g2 mode func corner ss setup -41.5 ps hold 25.8 ps     (pfe_m128, reported only)
   check_floorplan: 71 passed, 0 failed (pfe); 73 passed (pfe_compact); 95 passed (pfe_m128)

Digests
-------

.. code-block:: text

   flow/release_1_8.sha256 (pfe)      1_synth.v 41471eedc0ef...  6_final.def d9c46cb882e4...  6_final.v fdb9e9150383...
   flow/compact_1_8.sha256            1_synth.v 41471eedc0ef...  6_final.def d1492613a8be...  6_final.v ffb2c71ca665...
   flow/m128_1_8.sha256               1_synth.v 5310b7a7aaa1...  6_final.def 8082133e174a...  6_final.v f1a44baaba6d...

The working build (four threads a stage), the record runs' build and the clean run gave these
digests.

DRC draws
---------

The sign-off's draw (seed 0, in the clean run) and further seeds (``signoff run -j 2
signoff/NAME.toml --only drc --seed N``, each with its own ``--out``, on the working build, whose
final GDS the clean run reproduced from equal DEF and netlist digests, at the lowest priority beside
the clean run; the draws still running when the record was closed were stopped), tabled with
``$PYTHON_EXE runs/drc_windows.py`` and the nine windows that touch the keep-out's square listed.

``pfe`` (20 x 15 windows, listed 0, 1, 2, 20, 21, 22, 40, 41, 42):

.. code-block:: text

   seed	windows	new	markers	stock_markers	covered	share	listed_new	listed_covered
   0	60	60	0	73093	60	20.0%	0	0 of 9
   1	60	29	0	69157	89	29.7%	0	0 of 9
   2	60	20	0	70878	109	36.3%	1	1 of 9
   3	60	16	0	71202	125	41.7%	0	1 of 9
   4	60	10	0	67080	135	45.0%	0	1 of 9
   listed windows not checked: 0 2 20 21 22 40 41 42

``pfe_m128`` (the same grid and list):

.. code-block:: text

   seed	windows	new	markers	stock_markers	covered	share	listed_new	listed_covered
   0	60	60	0	71579	60	20.0%	0	0 of 9
   1	60	27	0	69499	87	29.0%	0	0 of 9
   2	60	22	0	72241	109	36.3%	1	1 of 9
   3	60	18	0	70471	127	42.3%	0	1 of 9
   4	60	12	0	68221	139	46.3%	0	1 of 9
   listed windows not checked: 0 2 20 21 22 40 41 42

``pfe_compact`` (17 x 13 windows, listed 0, 1, 2, 17, 18, 19, 34, 35, 36):

.. code-block:: text

   seed	windows	new	markers	stock_markers	covered	share	listed_new	listed_covered
   0	45	45	0	53133	45	20.4%	0	0 of 9
   1	45	24	0	53152	69	31.2%	0	0 of 9
   2	45	21	0	52409	90	40.7%	0	0 of 9
   3	45	9	0	55497	99	44.8%	0	0 of 9
   4	45	8	0	52022	107	48.4%	0	0 of 9
   5	45	10	0	51498	117	52.9%	0	0 of 9
   listed windows not checked: 0 1 2 17 18 19 34 35 36

Every draw found no marker outside the rules that stock blocks break too. Five draws covered 135
of ``pfe``'s 300 windows (45.0%) and 139 of ``pfe_m128``'s (46.3%), and six covered 117 of
``pfe_compact``'s 221 (52.9%), each short of the 90% aimed at. Of the windows along the keep-out
only window 1 was drawn, on ``pfe`` and ``pfe_m128``; the band there is held by the keep-out check
of the GDS and the router's rule check of the final DEF.

Times
-----

.. code-block:: text

   stages, clean run:  pfe synthesis 8 s, floorplan to spares 23 s, clock tree 37 s, routing and fill 34 s,
                       finishing 45 s, views 18 s; pfe_compact 23 s, 50 s, 32 s, 37 s, 19 s;
                       pfe_m128 7 s, 21 s, 46 s, 30 s, 54 s, 21 s
   sign-offs side by side at three threads: 3,139 to 3,665 s; make signoff 4,806 s
   --release side by side at three threads: 3,195 to 3,772 s; make test-back-checks after them 1,278 s
   drain race 1.3 s a run, proof of the register copies about 1 s, scan-shift check 2 to 3 s a layout
   CI: .ci/run on a clean clone of 429941c (empty HOME, idle machine) passed in 1,108 s (R19: 673 s)
   proof of survivor 19: make proof-lane-gate 9 min 38 s on the working tree, by hand

The sign-offs took about a fifth longer than R19's because the extra DRC draws and a proof ran
beside them at the lowest priority; no check reached its time-out.

What went unchecked
-------------------

- The drain race runs on the RTL only, outside the sign-off's bench, gate-level and mutant runs;
  its every-cycle runs cannot meet the fault, and the short enable pulse has no case.
- The proof of the register copies covers the fabric's side; the compute side's copy bound is
  read from the RTL and the constraints.
- Survivor 19 of ``pfe_m128``'s draw (lane group 2's pipeline gate held open) is proved equal at the
  lane group's output (``make proof-lane-gate``, run once by hand on the working tree, 9 min 38 s),
  not at the block's ports; survivors 14 and 102 (13 and 102 in ``pfe_m128``) are the earlier two,
  not argued again on this draw.
- DRC covers 45.0% (``pfe``), 46.3% (``pfe_m128``) and 52.9% (``pfe_compact``) of the windows, short of the 90% aimed at.
- The open items of earlier releases stand (``README.rst``).
