R19: release 1.7, the drop-in pfe_m128 with 128-word image memories at 1.1 GHz, with releases 1.5 and 1.6 kept
=================================================================================================================

Release 1.7 adds a third hard macro, ``pfe_m128``: release 1.5's function, ports, register map and
ID with each 256-word image bank built from two ``fakeram7_128x64`` halves, synthesized from its
own sources (``design_m128.json``), laid out in ``pfe``'s outline with ``pfe``'s pins and signed off
at 1.1 GHz by ``signoff/pfe_m128.toml``, which includes the locked ``signoff/pfe_m128.limits.toml``
(static drop at most 1.36% per rail, 0.75 mW a memory half, ``pfe``'s die area as a goal). Releases
1.5 (``pfe``, both grades) and 1.6 (``pfe_compact``) are unchanged: their synthesized netlist, final
DEF and netlist keep their digests (``flow/release_1_5.sha256``, ``flow/compact_1_6.sha256``), and
release 1.5's floorplan plan is byte-identical to R18's. No RTL of release 1.5, model, testbench or
case changed; ID reads 0x5046_0013 on the three macros.

Commit 6a3f866 was cloned into an empty folder and built with ``make signoff`` (25 December, from
03:07, an empty ``HOME``, DRC draws of the derivative at three threads beside it). The flow built
release 1.5 from ``rtl/`` in ``build/pfe``, the compact derivative from release 1.5's netlist in
``build/pfe_compact`` and ``pfe_m128`` from its own sources in ``build/pfe_m128``, each to its final
database, GDS, views and pictures and each held to its digest file; the project's checks of the
three layouts passed, the four configurations were signed off side by side at three threads each,
each in its own folder (``build/signoff/pfe``, ``pfe_1g2``, ``pfe_compact``, ``pfe_m128``), and the
four power breakdowns and ``pfe_m128`` against ``pfe`` were written. All four gave SIGNOFF PASS with
29 checks passed, their goals and the record of 17 figures among them (not applicable: frozen,
antenna, rebuilt, levels, faults), and ``make signoff`` ended with exit 0 after 3,479 s: the four
sign-offs took 2,748 s (``pfe``), 2,714 s (``pfe_1g2``), 2,410 s (``pfe_compact``) and 2,712 s
(``pfe_m128``) side by side, and the three builds, views and back-checks the about 700 s before
them.
``signoff run -j 3 --release`` of the four configurations then ran side by side on that build, each
into its own folder (``build/signoff_release/*``), and passed with nothing open:
``SIGNOFF PASS pfe: 29 passed`` (2,621 s), ``SIGNOFF PASS pfe_1g2: 29 passed`` (2,653 s),
``SIGNOFF PASS pfe_compact: 29 passed`` (2,295 s) and ``SIGNOFF PASS pfe_m128: 29 passed``
(2,652 s), each with not applicable: frozen, antenna, rebuilt, levels, faults. ``make
test-back-checks`` ran beside them on that build and passed in 904 s: every check of the layouts
failed on its bad input, both derivatives' renamed views on eleven doctored copies each and the
derivative's constraints on a misspelt memory name among them.

What changed
------------

- ``rtl_m128/pfe_bank.sv``: the bank of ``pfe_m128``, two ``fakeram7_128x64`` split by address
  bit 7, each with its own clock gate and chip enable (``enable`` and the bit), shared address bits
  6:0, write enable and data, and a register ``read_high`` that loads bit 7 on every access and
  picks the addressed half's output. ``sim/fakeram7_128x64.v`` is the project's model of the half.
- ``design_m128.json`` lists the derivative's sources (release 1.5's with the bank replaced); the
  Makefile takes each configuration's sources from its own design file, sorted, so release 1.5's
  synthesis reads exactly the files it read before and its netlist stays b807ebefd594...
- ``tools/synth.tcl`` reads the SRAM libraries named in ``SRAM_MACROS`` (and can take a unit as its
  top for the directed test); the flow's scripts take the memories, the constraint prefix and the
  bank stacks from the settings (``flow/settings.tcl``, ``flow/settings_m128.tcl``). Release 1.5's
  and release 1.6's layouts were rebuilt with every changed script and reproduced their digests.
- ``flow/floorplan.py`` stacks a bank's halves (``bank_halves``, ``stack_gap``), checks that every
  half's pins sit on the M4 tracks, and takes a drop-in's pins from another plan (``--pins-from``
  release 1.5's ``build/pfe/floorplan_plan.json``), refusing a plan with another outline;
  ``flow/floorplan.tcl`` finds each half by query.
- ``constraints/pfe_m128_func.sdc`` and ``pfe_m128_shift.sdc`` (and the 833 ps pair for the
  reported grade): release 1.5's 1.1 GHz constraints with both memories derated by name, stopping
  if a name matches no library cell.
- ``checks/check_floorplan.py`` holds the halves stacked 2.16 um apart with one orientation;
  ``checks/loop_report.tcl`` reports the bank read path; ``checks/lef_pins.py`` holds the drop-in's
  LEF to release 1.3's reference under its own name (``--name``), comparing the full-height supply
  straps; ``checks/sram_power.tcl`` splits the SRAM models' power; ``tests/test_bank_split.py``
  and ``tests/bank_split_tb.sv`` are the split banks' directed test.
- ``make signoff`` builds the three macros and runs the four sign-offs side by side at three
  threads each, then the power breakdowns and ``pfe_m128`` against ``pfe``; ``make ci`` checks
  ``pfe``'s synthesized digest first and runs the three macros side by side, three jobs at a time.

Trials of the floorplan
-----------------------

Each trial was judged at placement and global route and then routed, on the working build at four
threads, against release 1.6's rule: no global-route edge over physical capacity and no more
adjusted overflow than ``pfe``'s (first routes 2 edges 1 track over, after repair 1 edge), placed
setup at SS with OCV, uncertainty, scan flops and clock gates at 909 ps of 0 or more with both
loops positive, a detailed route with 0 violations, the router's rule check of the whole final DEF
clean, and timing met at SS and FF after the route stage's repair. Every trial keeps release 1.5's
arrangement, outline, pins, keep-out and grid, and the starting utilization of 51.1%
(6,418.1 um2 of synthesized cells with scan flops and 7,334.5 um2 of macros in 26,905.6 um2).

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Trial
     - Floorplan
     - Result
   * - 1
     - halves abutted in 43.2 um stacks, both turned alike, 12.96 um channels (and 15.12 um in a
       second build)
     - placed setup +60.9 ps (TNS 0), depth-test loop +292.0 ps, accumulate loop +61.9 ps (15.12 um:
       +48.9, +279.8, +54.9 ps); detailed route left 12 violations in both, 8 M4 spacing and 4 M4
       shorts, all at the stacks' seams (y = 22.6 and 121.0 um): each half's ``rd_out[0]`` lies
       0.048 um inside its edge, under the 0.072 um M4 spacing to the abutting half's obstruction.
       The final extraction refused the two shorted nets. Rejected; the channel width was not the
       cause.
   * - 2
     - halves 0.144 um apart (three M4 tracks), turned alike
     - refused by the placement stage's check that macros stand on the site grid (8 halves off the
       row grid); a gap on both the row and the M4 track grid is a multiple of 2.16 um
   * - 3
     - mirrored stacks: the outer half flipped against the inner one so that pin-free ends meet,
       1.08 um apart (the least gap that keeps both halves' pins on the tracks), 44.28 um stacks,
       12.96 um channels
     - placed setup +80.2 ps, loops +203.4 / +142.5 ps; global route first routes 7 edges over
       adjusted capacity by 1 track each, 7 still after repair (``pfe``: 1), none over physical;
       tightest gcell 110%; detailed route 0 violations; flow's final timing +58.1 / +10.9 ps.
       Fails the rule on the adjusted overflow; the outer halves' read data also start at the die's
       edge. Rejected.
   * - 4
     - stacks of halves turned alike, 2.16 um apart (their two halos, so no row in the gap), 45.36 um
       stacks, 12.96 um channels; the band between the rows 50.76 um, the weight macro with its
       halos 48.96 um
     - placed setup +52.2 ps (TNS 0), depth-test loop +229.7 ps, accumulate loop +75.6 ps; global
       route first routes and after repair 0 edges over adjusted capacity (``pfe``: 2 and 1), none
       over physical; tightest gcell 105%; detailed route 0 violations; router's rule check of the
       final DEF 0; flow's final timing +46.03 ps at SS, +9.01 ps at FF. Fixes the floorplan.

Why trial 4: it meets every part of the rule and has less global-route overflow than ``pfe``
itself. Its stacks are 1.16 um taller than the mirrored ones, but the weight macro still fits the
band with 1.8 um to spare, and every half's read data face the band. The trials' builds are
``build/m128_t2`` (trial 1 at 15.12 um), ``build/m128_mirror`` (trial 3) and ``build/m128_same``
(trial 4, whose final DEF equals the release's); trial 1 at 12.96 um and trial 2 ran in
``build/pfe_m128`` before the settings were fixed.

Placement of trial 4 by unit (cells, median x and y in um, ``3_3_place_summary.txt``): point input
889 (17, 77), window 2,423 (21, 89), binning 903 (46, 86), gather 5,049 (46, 68), bank array 891
(47, 86), lane groups 0 to 3 2,569 to 2,726 (130, 24; 154, 35; 161, 81; 163, 54), requantization
7,535 (146, 100 to 111), output 3,193 (183, 64). Each bank's own cells (about 82: select
multiplexers, ``read_high``, two clock gates, hold buffers) lie in its pair's channel, with medians
at x = 46 to 47 and 87 um in the south row and 29 and 69 um in the north row.

Sign-off
--------

Excerpts of the derivative's sign-off in the clean run (``build/signoff/pfe_m128.log``):

.. code-block:: text

   signoff run -j 3 signoff/pfe_m128.toml --out build/signoff/pfe_m128            (2,712 s)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        45 of 45 items passed, 465 s
   PASS  power        4 of 4 items passed, 1304 s
   PASS  coverage     3 of 3 items passed, 1343 s
   PASS  ir           2 of 2 items passed, 1551 s      (VDD 1.24%, VSS 1.22% of 700 mV, limit 1.36%)
   PASS  bench        16 of 16 items passed, 1714 s
   PASS  gatesim      24 of 24 items passed, 2462 s
   PASS  drc          3 of 3 items passed, 2486 s      (60 of the die's 300 windows, 0 markers)
   PASS  mutants      2 of 2 items passed, 2705 s      (96.7% all, 95.0% control; survivors 12 and 101)
   PASS  goals        4 of 4 items passed, 0 s         (48 cycles; die_area_um2 27626 in 27626..27627;
                                                        power_mw 36.433, at most 37.6)
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_point=48 bench_output_points=3346 synth_cells=35464 die_area_um2=27626
     core_area_um2=26906 cell_area_um2=6916.2 wire_length_um=2.8914e+05 power_mw=36.433 period_ns=0.909
     setup_slack_ns=0.051683 hold_slack_ns=0.007726 timed_endpoints=44486 exceptions=16
     excepted_endpoints=1298 max_delays_ns=0.9
   SIGNOFF PASS pfe_m128: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pfe: 29 passed; ...          (power_mw 35.717, setup +110.5 ps, hold +8.2 ps, IR 1.24 / 1.23%)
   SIGNOFF PASS pfe_1g2: 29 passed; ...      (power_mw 38.846, setup +34.5 ps, IR 1.36 / 1.34%)
   SIGNOFF PASS pfe_compact: 29 passed; ...  (power_mw 35.301, setup +45.5 ps, IR 1.24 / 1.24%)
   power_breakdown: PASS 35.717 mW summed against power_mw 35.717, logic 15.301 mW, SRAM split of 2 cells within 0.5%
   power_breakdown: PASS 38.846 mW summed against power_mw 38.846, logic 16.648 mW, SRAM split of 2 cells within 0.5%
   power_breakdown: PASS 35.301 mW summed against power_mw 35.301, logic 14.854 mW, SRAM split of 2 cells within 0.5%
   power_breakdown: PASS 36.433 mW summed against power_mw 36.433, logic 15.024 mW, SRAM split of 2 cells within 0.5%
   make signoff exit 0 in 3479 s

The locked bench's 16 runs and the gate-level simulation's 24 pass on the derivative's RTL and
netlist with the unchanged testbench and cases, at 48 cycles a point; coverage is 99.8% of lines
and 99.0% of branches of its own RTL.

Project checks of the clean run on the derivative (``make VARIANT=pfe_m128 back-checks``; those of
``pfe`` equal R17's and those of ``pfe_compact`` R18's, line for line):

.. code-block:: text

   loop_report: PASS at grade 1g1: depth_test setup: loop 205.4 (cell 638, wire 5), control 142.2 (cell 695, wire 11), data 169.5 (cell 656, wire 14); depth_test hold: loop 39.9, control 39.1, data 16.2; accumulate setup: loop 81.9 (cell 764, wire 3), control 70.0 (cell 762, wire 4), data 74.6 (cell 771, wire 3); accumulate hold: loop 32.2, control 19.6, data 23.1; weight_bus setup: data 528.9 (cell 240, wire 70); weight_bus hold: data 165.1 (cell 196, wire 1); bank_read setup: compare 405.7 (cell 420, wire 9), gather 299.8 (cell 521, wire 12); bank_read hold: compare 208.8 (cell 249, wire 3), gather 223.1 (cell 262, wire 3) ps
   clock_report: PASS clk ss insertion 207 to 224 ps, spread 18; clk ff insertion 122 to 136 ps, spread 14; hclk ss insertion 129 to 137 ps, spread 8; ... 9599 of 10164 flops behind 544 clock gates (94.4%)
   vt_share: PASS SLVT 2179 of 40852 cells = 5.3% (limit 28%), LVT 38673, RVT 0
   keepout: PASS the 18 x 18 um square at (0,0) holds no cell, and neither it nor its band ... any shape on M1-M7, V1-V6; 29426 shapes and 5181 cells looked at within 27 um of the corner ...
   router_drc: PASS no violation in build/pfe_m128/6_final.def, counted or not
   scan_shift: PASS 16 chains of 359 to 654 flops, 10160 in all, 1024 bits shifted out as shifted in
   xprop: PASS 5 control outputs known in 4500 samples over 3000 ns after both resets, clk at 909 ps
   revision_eco: PASS ID reads built 50460013, moved 504600ec with every revision bit moved to its other tie
   views_check: PASS 354 ports alike in pfe.v, pfe.lef, 2 models and 2 SDC; pfe.lef read back clean, open in the 18 um square on 17 layers and closed on 4; SDC clean on pfe.v at ss, ff; models within 3.0 ps of the flat timing (largest -2.2 ps, scan_out setup at func ss)
   lef_pins: PASS build/pfe_m128/handoff/pfe_m128.lef equals checks/release_1_3_lef_pins.txt but for the name pfe_m128; VDD: 35 full-height straps alike, short pieces 2 in the reference and 2 in the LEF; VSS: 35 full-height straps alike, short pieces 1 in the reference and 2 in the LEF: pfe_m128 SIZE 191.97 BY 143.91, 356 pins, 597 shapes, 38 OBS shapes
   handoff_check: PASS 9 comparisons: the views of pfe_m128 in build/pfe_m128/handoff equal those of pfe in build/pfe_m128/views but for the name
   report_grade: grade 1g2 mode func corner ss setup -30.0 ps hold 14.6 ps
   report_grade: grade 1g2 mode func corner ff setup 162.1 ps hold 5.9 ps
   check_floorplan: 95 passed, 0 failed (halves of each bank stacked 2.16 um apart among them)
   bank_split: PASS rtl and netlist pass, 2 of 2 select mutants caught (make ci)

The 1.2 GHz lines are the flow's timing of the routed netlist with its extracted wires
(``flow/report_grade.tcl``), reported and not signed off: the derivative misses 833 ps by 30.0 ps
at SS.

The derivative against pfe at 1.1 GHz
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Figure
     - ``pfe`` (R17, again in R19)
     - ``pfe_m128`` (R19)
     - Why it differs
   * - memories
     - 9 macros, 7,174.0 um2
     - 17 macros, 7,334.5 um2
     - two halves a bank
   * - starting utilization
     - 50.5%
     - 51.1%
     - the macros' area
   * - synthesized cells, final cells, cell area
     - 35,466, 41,899, 6,981.6 um2
     - 35,464, 40,852, 6,916.2 um2
     - the derivative's own synthesis (the bank's selects and 16 gates against 8); less repair at 909 ps
   * - wire length
     - 275,390 um
     - 289,144 um
     - wider channels put the east units further out
   * - power, logic share
     - 35.717 mW, 15.301 mW
     - 36.433 mW, 15.024 mW (-1.8%)
     - SRAM models +0.994 mW (leakage +1.031), logic -0.278 mW (table below)
   * - setup at SS, hold at FF
     - +110.5 ps, +8.2 ps
     - +51.7 ps, +7.7 ps
     - ``pfe`` closes against 833 ps, the derivative against 909 ps with the same margins
   * - depth-test loop (worst class, control)
     - +172.3 ps
     - +142.2 ps (cell 695, wire 11)
     - as above
   * - accumulate loop (worst class, control)
     - +118.8 ps
     - +70.0 ps (cell 762, wire 4)
     - as above
   * - weight bus
     - +546.4 ps, hold +159.3 ps
     - +528.9 ps (cell 240, wire 70), hold +165.1 ps
     - the lane groups lie further east
   * - bank read path, to ``compare_word`` / to gather
     - not split
     - +405.7 ps (cell 420, wire 9) / +299.8 ps (cell 521, wire 12); hold +208.8 / +223.1 ps
     - one more multiplexer behind the memories' clock-to-output
   * - ``m_axis_tready`` at SS
     - +126.7 ps
     - +84.9 ps
     - as setup above
   * - ``clk`` skew, insertion at SS
     - 19 ps, 202 to 221 ps
     - 17 ps, 207 to 224 ps
     - sixteen bank gates against eight, the same builder bound
   * - SLVT share
     - 7.6%
     - 5.3%
     - less repair towards 833 ps
   * - static IR drop, VDD / VSS
     - 1.24% / 1.23%
     - 1.24% / 1.22%
     - the same grid and about the same power; limit 1.36%
   * - spares
     - 561 (1.50%)
     - 561 (1.50% of 37,502 placed cells)
     - the same clusters
   * - gated flops
     - 9,600 of 10,156 (94.5%)
     - 9,599 of 10,164 (94.4%)
     - 8 read selects and bit 7 of the clear address on the free clock

Power by part at 1.1 GHz, mW (``make power-breakdown``, ``build/signoff/power_m128_against_pfe.txt``
of the clean run):

.. code-block:: text

   part                              pfe      pfe_m128   change
   SRAM figures of the limits       15.000    15.000      0
   SRAM models, leakage              1.160     2.191     +1.031   (8 x 128.9 uW more)
   SRAM models, clock pins           3.347     3.347     +0.000   (only the addressed half is clocked)
   SRAM models, input pins           0.003     0.003     +0.001
   SRAM models, output switching     0.905     0.867     -0.038
   flops                             6.465     6.408     -0.057
   clock gates                       0.719     0.693     -0.027
   clock-tree cells                  2.916     3.021     +0.105   (sixteen bank gates)
   combinational                     5.201     4.902     -0.299   (lanes -0.292: less upsizing at 909 ps)
   logic                            15.301    15.024     -0.278   (-1.8%, within the 2% asked)
   power_mw                         35.717    36.433     +0.716   (bound 37.6)

The clock pins' energy is the same because each access clocks one half, as it clocked one bank
before; the input pins' internal energy covers write and chip enable only, since the views give
the address and data pins none. The shared address and data nets now load two halves, which shows
in the drivers' switching inside the logic share, not in the models.

Digests
-------

.. code-block:: text

   flow/m128_1_7.sha256 (pfe_m128)
   1_synth.v   80e0fe71712a8309...
   6_final.def a5df3e13fd3ccde3...
   6_final.v   4cf18e199191c892...

``pfe``'s (b807ebefd594..., 911207d86d9c..., 6a2e654295d9...) and ``pfe_compact``'s
(b807ebefd594..., cea2d7c5990c..., 79f63969821f...) are unchanged. The working build, the record build and the clean run gave these digests for the three macros.

Router's count
--------------

The derivative's detailed route ended with 0 violations (``5_2_route_drc.rpt``), and the router's
rule check over the whole final DEF (``checks/router_drc.tcl``) found 0, counted or not.

DRC draws
---------

The sign-off's draw (seed 0, in the clean run) and seeds 1 to 8 (``signoff run -j 3
signoff/pfe_m128.toml --only drc --seed N``, each with its own ``--out``, on the working build,
whose final GDS the clean run reproduced from equal DEF and netlist digests), tabled with
``$PYTHON_EXE runs/drc_windows.py --die 191.97 143.91 --grid 20 15 ... --listed`` the nine windows
that touch the keep-out's square (0, 1, 2, 20, 21, 22, 40, 41, 42 of the 20 x 15 grid):

.. code-block:: text

   seed	windows	new	markers	stock_markers	covered	share	listed_new	listed_covered
   0	60	60	0	71825	60	20.0%	0	0 of 9
   1	60	29	0	69488	89	29.7%	0	0 of 9
   2	60	28	0	70697	117	39.0%	1	1 of 9
   3	60	18	0	69072	135	45.0%	0	1 of 9
   4	60	11	0	67511	146	48.7%	0	1 of 9
   5	60	8	0	71010	154	51.3%	0	1 of 9
   6	60	3	0	69080	157	52.3%	0	1 of 9
   7	60	6	0	67699	163	54.3%	0	1 of 9
   8	60	6	0	68149	169	56.3%	0	1 of 9
   listed windows not checked: 0 2 20 21 22 40 41 42

Every draw found no marker outside the rules that stock blocks break too. Nine draws covered 169
of the die's 300 windows (56.3%), short of the 90% aimed at; the last four added 23 windows. Of the
windows along the keep-out only window 1 was drawn (seed 2); the band there is held by the
keep-out check of the GDS and the router's rule check of the final DEF.

Times
-----

Stage times of the clean run (``build/*/times.txt``):

.. code-block:: text

   pfe:          synthesis 5 s, floorplan, scan swap and grid 4 s, placement, stitching and spares 11 s,
                 clock tree 26 s, routing and fill 20 s, finishing 30 s, views 12 s
   pfe_compact:  floorplan, scan swap and grid 3 s, placement, stitching and spares 12 s, clock tree 24 s,
                 routing and fill 20 s, finishing 25 s, views 10 s, renamed views 3 s
   pfe_m128:     synthesis 5 s, floorplan, scan swap and grid 5 s, placement, stitching and spares 12 s,
                 clock tree 29 s, routing and fill 28 s, finishing 36 s, views 11 s, renamed views 3 s
   sign-offs side by side at three threads: pfe 2,748 s, pfe_1g2 2,714 s, pfe_compact 2,410 s,
                 pfe_m128 2,712 s; make signoff 3,479 s
   --release side by side at three threads: pfe 2,621 s, pfe_1g2 2,653 s, pfe_compact 2,295 s,
                 pfe_m128 2,652 s; make test-back-checks beside them 904 s
   trials: a floorplan to the final database about 110 s at four threads
   DRC draws of the derivative: 652 to 818 s each at three threads
   CI: .ci/run on a clean clone of 2aa9ae2 (empty HOME, idle machine) passed in 673 s (R18: 970 s),
       the three macros side by side, digests of all three reproduced; an earlier attempt stopped at
       494 s when the disk filled (old build folders, since removed), and one on aeac654
       failed at the trial's synthesis, which lacked the SRAM list (fixed in da6dc8c)

Every sign-off tool ran under the sign-off's own time-outs, scaled by ``patience = 2``; no check
reached one (every check passed, and each run's longest, the mutants, ended by 2,705 s).

What went unchecked
-------------------

- DRC covers 56.3% (169 of 300 windows in nine draws) of the derivative's windows, short of the 90% aimed at; the windows along the
  keep-out that no draw reached are listed above (held by the keep-out check and the router's rule
  check).
- The LEF's supply pins differ from ``pfe``'s in the grid's short M9 straps over the gaps between
  back-to-back banks; the 35 full-height straps of each rail are alike.
- The derivative's 1.2 GHz figure (flat setup -30.0 ps at SS) comes from the flow's timing, not
  from a sign-off run; the grade is not offered.
- The mutant survivors 12 and 101 of the derivative's draw are the release's two (the release
  flag of ``pfe_cdc_req`` losing its reset; the window's IDLE match inverted), and were not argued
  again on this draw.
- The directed test runs the bank array alone with zero-delay cells and the project's memory
  model; clear and gather stay idle in it.
- No metal-only change was tried on the derivative; the trial tooling runs on ``pfe`` only.
- The SRAM views are typical only and the input pins' energy covers two of the five pin groups, so
  the SRAM models' split is an estimate, as is all power; no glitch power.
- The open items of releases 1.5 and 1.6 stand (``README.rst``).
