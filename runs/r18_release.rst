R18: release 1.6, the compact derivative pfe_compact at 1.1 GHz, with release 1.5 kept
======================================================================================

Release 1.6 adds a second hard macro, ``pfe_compact``: release 1.5's function, ports and
synthesized netlist (``build/pfe/1_synth.v``, sha256 b807ebefd594...), laid out in a 4:3 outline
at 70% starting utilization and signed off at 1.1 GHz by ``signoff/pfe_compact.toml``, which
includes the locked ``signoff/pfe_compact.limits.toml`` (static drop at most 1.5% per rail, die
at most 21,600 um2). Release 1.5 (``pfe``, both grades) is unchanged: its synthesized netlist,
final DEF and netlist keep their digests (``flow/release_1_5.sha256``, which now records the
synthesized netlist too), and its floorplan output is byte-identical to R17's. No RTL, model,
testbench or case changed; ID reads 0x5046_0013 on both macros.

Commit 0897329 was cloned into an empty folder and built with ``make signoff`` (24 December,
from 22:25, four threads a run, an empty ``HOME``, two DRC draws of the derivative beside it, of
two threads and one). The flow built release 1.5 from ``rtl/`` to its final database, GDS, views
and pictures in ``build/pfe`` and the derivative from release 1.5's netlist in
``build/pfe_compact``, each held to its digest file; the project's checks of both layouts passed,
the three configurations were signed off side by side, each in its own folder
(``build/signoff/pfe``, ``pfe_1g2``, ``pfe_compact``), and the three power breakdowns were
written. All three gave SIGNOFF PASS with 29 checks passed, their goals and the record of 17
figures among them, and ``make signoff`` ended with exit 0 after 2,608 s: the three sign-offs
took 2,100 s (``pfe``), 2,146 s (``pfe_1g2``) and 1,965 s (``pfe_compact``) side by side, and
the two builds, views and back-checks the about 460 s before them. An earlier clean run of
commit 34c120e, which lacked only the last commit's ``make views`` of both macros, passed the
same way (exit 0 after 2,675 s) with the same figures and digests.
``signoff run -j 4 --release`` of the three configurations then ran side by side on that build,
each into its own folder (``build/signoff_release/*``), and passed with nothing open:
``SIGNOFF PASS pfe: 29 passed`` (2,023 s), ``SIGNOFF PASS pfe_1g2: 29 passed`` (2,063 s) and
``SIGNOFF PASS pfe_compact: 29 passed`` (1,810 s), each with not applicable: frozen, antenna,
rebuilt, levels, faults. ``make test-back-checks`` then passed on that build in 524 s: every
check of the layouts failed on its bad input, the derivative's renamed views on eleven doctored
copies among them (``test_handoff_check: PASS the views pass and 11 doctored copies fail for their
reasons``).

What changed
------------

- ``Makefile``, ``flow/compact.mk``: ``VARIANT=pfe_compact`` builds the derivative in
  ``build/pfe_compact`` from a copy of release 1.5's synthesized netlist, held to the digest in
  ``flow/compact_1_6.sha256`` (synthesized netlist, final DEF, final netlist); it never
  synthesizes, so the synthesis stamp, which the 1.2 GHz constraints feed, is untouched. Its
  layout stages read ``constraints/pfe_func.sdc`` and ``pfe_shift.sdc`` (909 ps) and, after
  ``flow/settings.tcl``, ``flow/settings_compact.tcl``, which holds only what differs.
- ``flow/floorplan.py`` computes a derivative's outline from the netlist's area, the target
  utilization and the aspect ratio, snapped to the site width and row height, and places the
  weight macro east of the north bank row; ``flow/common.tcl`` and ``flow/corners.tcl`` read the
  derivative's settings where the build names them. Release 1.5's plan, floorplan DEF, final DEF
  and netlist are byte-identical to R17's.
- ``checks/check_floorplan.py`` holds a derivative's core to its target utilization (within one
  site column or row) and its aspect ratio (within half a row); ``checks/views_check.py`` takes
  the derivative's outline from its floorplan plan.
- ``flow/handoff.py`` writes the hand-off views named ``pfe_compact`` from the signed-off views of
  module ``pfe``; ``checks/handoff_check.py`` holds them to the signed-off set but for the name
  (``tests/test_handoff_check.py``: eleven doctored copies).
- ``flow/report_grade.tcl`` reports the derivative's flat timing at 833 ps, not signed off.
- ``make signoff`` builds both variants, runs each one's checks and the three sign-offs side by
  side; ``make ci`` adds the derivative's flow to its final database with its floorplan and scan
  check and bad inputs, its placed equivalence and its early sign-off.

Trials of the outline
---------------------

Each trial was judged at placement and global route and then routed, on the working build at
four threads (the routed results repeat exactly at that count: trial 2 built in a second
worktree and in the main one gave the same final DEF). Placed setup is at SS with OCV,
uncertainty, scan flops and clock gates at 909 ps (``3_3_place_summary.txt``). Release 1.5's own
global route, for the rule's comparison: first routes 2 edges over adjusted capacity by 2 tracks,
after repair 1 edge by 1 track, none over physical capacity.

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - Trial
     - Floorplan
     - Result
   * - 0
     - release 1.5's arrangement at 70%: weight macro centred between the bank rows, 10.8 um
       channels, 3.24 um between pairs
     - refused by ``flow/floorplan.py``: "weight macro does not fit between the bank rows"
       (34.5 um between the rows with halos, against 46.8 um)
   * - 1
     - 70% (core 160.92 x 120.69 um, 69.98%); banks in two rows with 6.048 um channels and
       3.24 um between pairs (south row from x = 19.116 to 101.392 um, north row from 1.08 to
       83.356 um); weight macro MY at x = 86.616, y = 56.16 um; density 0.72
     - placed setup +44.6 ps (TNS 0); depth-test loop +251.1 ps, accumulate loop +69.6 ps;
       global route: first routes 4 edges over adjusted capacity by 1 track each, all with free
       tracks (none over physical capacity), none left after repair; tightest gcell 103%;
       detailed route 0 violations; flow's final timing +36.97 ps / +13.19 ps. The router's rule
       check of the final DEF failed: 2 M9 spacing faults between VDD and VSS pieces 9 nm apart
       end to end at x = 60.0 to 60.5 um, y = 3.5 and 5.7 um. The 3.24 um gap between the
       back-to-back banks 1 and 2 left a 1.08 um row that no M9 strap crossed; the grid found it
       cut off (PSM-9098) and built again with short straps in the gap, which met. A sign-off
       run on it passed 28 checks (not the record, which had no row yet), power 35.378 mW,
       setup +44.3 ps, hold +12.7 ps. Rejected.
   * - 2
     - as trial 1, with 2.16 um between the back-to-back pairs (their two halos), so that no row
       is left in the gap: south row to x = 100.312 um, north row to 82.276 um, weight macro at
       x = 84.456 um
     - placed setup +52.1 ps (TNS 0); depth-test loop +216.2 ps, accumulate loop +69.2 ps;
       global route: first routes 4 edges over adjusted capacity by 1 track each, all with free
       tracks, none left after repair (release 1.5: 1 edge by 1 track); tightest gcell 110%,
       0.1% of the die above 100%; the grid was built once, with no part cut off; detailed
       route 0 violations; router's rule check of the final DEF 0; flow's final timing +39.47 ps
       / +10.83 ps. Fixes the outline at 70%.

Trial 1's final loop report, for the table: depth-test worst class control +105.2 ps, accumulate
control +40.6 ps, weight bus +566.9 ps (hold +155.7 ps); trial 2's is in the sign-off section.

Why the outline was fixed at 70%: trial 2 meets every part of the rule (no edge over physical
capacity, no adjusted overflow after repair against release 1.5's one edge, placed setup +52.1 ps
with both loops positive, a detailed route with 0 violations in the router and in the router's
rule check of the whole final DEF, and timing met at SS and FF by the route stage's repair), so no
lower utilization was tried. Trial 1 differed from it only in the gap between back-to-back
banks, and failed the rule on the router's rule check alone. The rows are 59.6% full at the start
(6,417.1 um2 of cells with scan flops in 10,761.7 um2 of rows) and 64.0% at the end (6,884.5 um2).
The timing ECO stage on the routed database (``make repair-eco``) was not needed: the route
stage's repair left setup and hold met at both corners, and the sign-off agrees.

Placement of trial 2 by unit (cells, and the 10th, 50th and 90th percentile of x and y in um):

.. code-block:: text

   unit                     cells   x 10/50/90          y 10/50/90
   u_point_in                 873    2.7    7.9  121.6   56.2  71.2 115.7
   u_window                  2439    4.3   10.5   15.5   30.7  42.5  61.3
   u_binning                  958   12.1   19.0   27.5   55.5  64.9  76.1
   u_bank_array               726   20.8   36.8   78.9   10.0  53.7 111.6
   u_gather                  5022   25.4   42.2   56.2   46.2  60.4  73.9
   u_mac_ctrl                 889   54.8   62.5   72.9   57.1  66.0  74.9
   u_lane_array.g_group[0]   2766  104.1  111.0  119.4   10.3  23.3  36.6
   u_lane_array.g_group[1]   2622   71.3   81.0  101.5   34.1  48.9  55.4
   u_lane_array.g_group[2]   2774  131.3  146.0  158.3   22.7  30.8  37.9
   u_lane_array.g_group[3]   2733  122.4  135.4  148.5    3.7  10.6  18.5
   u_requant.u_unit_low      3817   95.1  120.8  142.3   48.9  69.0 116.2
   u_requant.u_unit_high     3818  121.5  137.7  145.7   39.4  95.7 115.7
   u_feature_out             3197  113.1  154.6  159.5   46.5  72.7 107.1
   u_weight_mem               267  118.0  119.4  121.3   79.4  84.7  96.3
   u_ahb_regs                 807   87.1  118.7  126.7   81.8 104.9 117.7
   u_engine                  1066   86.6  122.4  128.0   78.3  97.2 110.4

Sign-off
--------

Excerpts of the three sign-offs of the clean run (``build/signoff/*.log``):

.. code-block:: text

   signoff run -j 4 signoff/pfe_compact.toml --out build/signoff/pfe_compact      (1,965 s)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        45 of 45 items passed, 688 s
   PASS  bench        16 of 16 items passed
   PASS  power        4 of 4 items passed, 1255 s
   PASS  ir           2 of 2 items passed, 1487 s      (8.70 mV of 700 mV on each rail: 1.24%, limit 1.5%)
   PASS  drc          3 of 3 items passed, 1756 s      (45 of the die's 221 windows, 0 markers)
   PASS  gatesim      24 of 24 items passed, 1808 s
   PASS  mutants      2 of 2 items passed, 1958 s
   PASS  goals        5 of 5 items passed, 0 s         (die_area_um2 20034 in 20034..20035 and at most
                                                        21600; power_mw 35.301, at most 36.6; 48 cycles)
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_point=48 bench_output_points=3346 synth_cells=35466 die_area_um2=20034
     core_area_um2=19421 cell_area_um2=6884.5 wire_length_um=2.6025e+05 power_mw=35.301 period_ns=0.909
     setup_slack_ns=0.045538 hold_slack_ns=0.011684 timed_endpoints=43510 exceptions=16
     excepted_endpoints=1298 max_delays_ns=0.9
   SIGNOFF PASS pfe_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run -j 4 signoff/pfe.toml --out build/signoff/pfe                      (2,100 s)
   PASS  goals        4 of 4 items passed, 0 s          (power_mw 35.717, at most 36.6)
   PASS  record       17 of 17 items passed, 0 s
   figures: ... die_area_um2=27626 ... cell_area_um2=6981.6 wire_length_um=2.7539e+05 power_mw=35.717
     period_ns=0.909 setup_slack_ns=0.11055 hold_slack_ns=0.008194 ...
   SIGNOFF PASS pfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run -j 4 signoff/pfe_1g2.toml --out build/signoff/pfe_1g2              (2,146 s)
   PASS  goals        4 of 4 items passed, 0 s          (power_mw 38.846, at most 39.8)
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=38.846 period_ns=0.833 setup_slack_ns=0.034546 hold_slack_ns=0.008194 ...
   SIGNOFF PASS pfe_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   power_breakdown: PASS 35.717 mW summed against power_mw 35.717, logic 15.301 mW
   power_breakdown: PASS 38.846 mW summed against power_mw 38.846, logic 16.648 mW
   power_breakdown: PASS 35.301 mW summed against power_mw 35.301, logic 14.854 mW
   make signoff exit 0 in 2608 s

Project checks of the clean run on the derivative (``make VARIANT=pfe_compact back-checks``; those
of ``pfe`` equal R17's line for line):

.. code-block:: text

   loop_report: PASS at grade 1g1: depth_test setup: loop 149.5 (cell 695, wire 7), control 124.0 (cell 718, wire 15), data 180.0 (cell 663, wire 13); depth_test hold: loop 38.8, control 48.0, data 28.3; accumulate setup: loop 64.0 (cell 782, wire 3), control 46.8 (cell 772, wire 12), data 59.4 (cell 787, wire 3); accumulate hold: loop 32.0, control 24.3, data 23.7; weight_bus setup: data 554.3 (cell 240, wire 46); weight_bus hold: data 164.0 (cell 196, wire 2) ps
   clock_report: PASS clk ss insertion 190 to 214 ps, spread 24; clk ff insertion 117 to 133 ps, spread 16; hclk ss insertion 108 to 115 ps, spread 6; ... 9600 of 10156 flops behind 544 clock gates (94.5%)
   vt_share: PASS SLVT 1568 of 40703 cells = 3.9% (limit 28%), LVT 39135, RVT 0
   keepout: PASS the 18 x 18 um square at (0,0) holds no cell, and neither it nor its band ... any shape on M1-M7, V1-V6; 30164 shapes and 5047 cells looked at within 27 um of the corner ...; DEF: no row, component or pin in the square (1277 rows, 179093 components as in the GDS, 356 pins)
   router_drc: PASS no violation in build/pfe_compact/6_final.def, counted or not
   scan_shift: PASS 16 chains of 359 to 653 flops, 10152 in all, 1024 bits shifted out as shifted in
   xprop: PASS 5 control outputs known in 4500 samples over 3000 ns after both resets, clk at 909 ps
   revision_eco: PASS ID reads built 50460013, moved 504600ec with every revision bit moved to its other tie
   views_check: PASS 354 ports alike in pfe.v, pfe.lef, 2 models and 2 SDC; pfe.lef read back clean, open in the 18 um square on 17 layers and closed on 4; SDC clean on pfe.v at ss, ff; models within 3.0 ps of the flat timing (largest -1.9 ps, s_axis inputs setup at func ff)
   lef_pins: PASS build/pfe_compact/handoff/pfe_compact.lef equals checks/compact_1_6_lef_pins.txt: pfe_compact SIZE 163.08 BY 122.85, 356 pins, 454 shapes, 38 OBS shapes
   handoff_check: PASS 9 comparisons: the views of pfe_compact in build/pfe_compact/handoff equal those of pfe in build/pfe_compact/views but for the name
     (XOR of pfe_compact.gds against pfe.gds: empty on 43 layers, labels equal; cells 175, none named pfe;
      GDS pins against pfe_compact.lef: 356 pins, 454 shapes, each with its pin shape and label, no other)
   report_grade: grade 1g2 mode func corner ss setup -36.5 ps hold 31.5 ps
   report_grade: grade 1g2 mode func corner ff setup 140.2 ps hold 10.8 ps
   power_breakdown: PASS 35.301 mW summed against power_mw 35.301, logic 14.854 mW

The 1.2 GHz lines are the flow's timing of the routed netlist with its extracted wires
(``flow/report_grade.tcl``), reported and not signed off: the derivative misses 833 ps by 36.5 ps
at SS.

The derivative against release 1.5 at 1.1 GHz
---------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Figure
     - ``pfe`` (R17, again in R18)
     - ``pfe_compact`` (R18)
     - Why it differs
   * - die, core
     - 191.97 x 143.91 um (27,626 um2), core 26,906 um2
     - 163.08 x 122.85 um (20,034 um2), core 19,421 um2
     - the derivative's outline, -27.5%
   * - starting utilization
     - 51.2% (release 1.5's netlist in the frozen outline)
     - 70.0%
     - the target of the issue
   * - final cells, cell area
     - 41,899, 6,981.6 um2
     - 40,703, 6,884.5 um2
     - shorter wires need fewer repair buffers; ``pfe``'s repair also aims at 833 ps
   * - wire length
     - 275,390 um
     - 260,248 um
     - the smaller outline
   * - power, logic share
     - 35.717 mW, 15.301 mW
     - 35.301 mW, 14.854 mW
     - clock tree -0.190 mW, top-level repair buffers -0.199 mW, units -0.06 mW, weight macro model +0.033 mW
   * - setup at SS, hold at FF
     - +110.5 ps, +8.2 ps
     - +45.5 ps, +11.7 ps
     - ``pfe``'s stages close against 833 ps, the derivative's against 909 ps with the same margins
   * - depth-test loop (worst class, control)
     - +172.3 ps (cell 653, wire 7)
     - +124.0 ps (cell 718, wire 15)
     - less repair towards 833 ps, a longer wire from the control registers
   * - accumulate loop (worst class, control)
     - +118.8 ps (cell 723, wire 7)
     - +46.8 ps (cell 772, wire 12)
     - as above: the loop closes at 909 ps, not 833 ps
   * - weight bus
     - +546.4 ps (cell 240, wire 61), hold +159.3 ps
     - +554.3 ps (cell 240, wire 46), hold +164.0 ps
     - the lane groups lie closer to the macro's pins
   * - ``m_axis_tready`` at SS
     - +126.7 ps
     - +69.0 ps
     - hold repair put a delay cell (HB1xp67, 38.6 ps) on the input, and its capture register (``u_feature_out.back_idle``) is clocked 8.9 ps earlier
   * - ``clk`` skew at SS
     - 19 ps (202 to 221 ps)
     - 24 ps (190 to 214 ps)
     - a shorter tree, the same builder bound (40 ps)
   * - SLVT share
     - 7.6%
     - 3.9%
     - less repair towards 833 ps
   * - static IR drop, VDD / VSS
     - 1.24% / 1.23%
     - 1.24% / 1.24%
     - the same strap pitch and rails over a similar current per row; not analysed further
   * - spares
     - 561 (1.50%)
     - 561 (1.51% of 37,271 placed cells)
     - the same clusters in a smaller die

Power by class at 1.1 GHz, mW (``checks/power_breakdown.py`` of the clean run):

.. code-block:: text

   class                    pfe      pfe_compact   change
   SRAM figures            15.000     15.000        0
   SRAM models              5.415      5.447       +0.032
   flops                    6.465      6.430       -0.035
   clock gates              0.719      0.716       -0.003
   clock-tree cells         2.916      2.726       -0.190
   combinational            5.201      4.983       -0.218
   power_mw                35.717     35.301       -0.416

Digests
-------

.. code-block:: text

   flow/release_1_5.sha256 (pfe)                 flow/compact_1_6.sha256 (pfe_compact)
   1_synth.v   b807ebefd594cba6...               1_synth.v   b807ebefd594cba6...
   6_final.def 911207d86d9c9133...               6_final.def cea2d7c5990c2209...
   6_final.v   6a2e654295d948d5...               6_final.v   79f63969821f5efb...

The working build, the record build and the clean runs gave these digests.

Router's count
--------------

The derivative's detailed route ended with 0 violations (``5_2_route_drc.rpt``), and the router's
rule check over the whole final DEF (``checks/router_drc.tcl``) found 0, counted or not. Trial 1
routed with 0 too, and the whole-DEF check found its two M9 faults in the grid.

DRC draws
---------

The sign-off's draw (seed 0) and seeds 1 to 9 (``signoff run signoff/pfe_compact.toml --only drc
--seed N``, each with its own ``--out``) on the derivative's final GDS, tabled with
``$PYTHON_EXE runs/drc_windows.py --die 163.08 122.85 --grid 17 13 ... --listed`` the nine windows
that touch the keep-out's square (0, 1, 2, 17, 18, 19, 34, 35, 36 of the 17 x 13 grid):

.. code-block:: text

   seed  windows  new  markers  stock_markers  covered  share   listed_new  listed_covered
   0     45       45   0        52917          45       20.4%   0           0 of 9
   1     45       25   0        53215          70       31.7%   0           0 of 9
   2     45       21   0        52111          91       41.2%   0           0 of 9
   3     45       13   0        53160          104      47.1%   0           0 of 9
   4     45       7    0        53392          111      50.2%   0           0 of 9
   5     45       6    0        53531          117      52.9%   0           0 of 9
   6     45       2    0        55076          119      53.8%   0           0 of 9
   7     45       4    0        50804          123      55.7%   0           0 of 9
   8     45       3    0        52383          126      57.0%   1           1 of 9
   9     45       4    0        53012          130      58.8%   1           2 of 9
   listed windows not checked: 0 2 17 18 19 34 36

Every draw found no marker outside the rules that stock blocks break too. Ten draws covered 130
of the die's 221 windows (58.8%), short of the 90% aimed at: the draws overlap more with each
seed (the last five added 19 windows). Of the windows along the keep-out, only 1 and 35 were
drawn; the band there is held by the keep-out check of the GDS and the router's rule check of the
final DEF. The seeds ran on the working build, whose final GDS the clean run reproduced (its DEF
and netlist digests are equal, and the GDS is streamed from them).

Times
-----

Stage times of the clean run (``build/pfe/times.txt`` and ``build/pfe_compact/times.txt``):

.. code-block:: text

   pfe:          synthesis 7 s, floorplan, scan swap and grid 8 s, placement, stitching and spares 16 s,
                 clock tree 36 s, routing and fill 29 s, finishing 40 s, views 16 s
   pfe_compact:  floorplan, scan swap and grid 5 s, placement, stitching and spares 14 s, clock tree 33 s,
                 routing and fill 26 s, finishing 28 s, views 11 s, renamed views 3 s
   sign-offs side by side: pfe 2,100 s, pfe_1g2 2,146 s, pfe_compact 1,965 s; make signoff 2,608 s
   trials: a floorplan to placement about 20 s, to the final database about 110 s (four threads)
   DRC draws of the derivative: 588 to 682 s each at three threads
   --release side by side: pfe 2,023 s, pfe_1g2 2,063 s, pfe_compact 1,810 s
   CI: .ci/run on a clean clone of dbe5756 (empty HOME, idle machine) passed in 970 s (release 1.5's:
   711 s); make ci now includes the derivative's flow to its final database with its digest,
   floorplan and scan check with eight bad inputs, placed equivalence and early sign-off

What went unchecked
-------------------

- DRC covers 58.8% of the derivative's windows, and seven of the nine windows along the keep-out
  were never drawn (held by the keep-out check and the router's rule check).
- The derivative's 1.2 GHz figures come from the flow's timing, not from a sign-off run; the grade
  is not offered.
- No metal-only change was tried on the derivative; the trial tooling runs on ``pfe`` only.
- The equal IR drop of the two layouts at 1.1 GHz (1.24%) in 72% of the area was not analysed
  further; the derivative's limit is 1.5%.
- Trial 1's sign-off run (28 checks passed) was on a layout that failed the router's rule check,
  and is kept only as a trial's figures.
- Release 1.5's open items stand for both macros: DRC coverage of ``pfe`` (57.3%), the survivors
  13 and 101, the RTL comparison's 628 sampled compare points, LVS of metal only, SRAM and glitch
  power estimates, no OVERLAP layer, the trial's edit list by synthesized names.
