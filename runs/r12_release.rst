R12: release 1.1, spare cells, ID register and the reset bypass
================================================================

Commit 35ad37d was cloned into an empty folder and built with ``make signoff`` (23 December,
from 15:29 on four threads: 6 minutes from synthesis to the views, then the project's checks and
51 minutes of sign-off). ``signoff run signoff/pfe.toml --release`` ran on the same build folder, on
three threads, once the views were written, and gave SIGNOFF PASS with the same figures and nothing
open. ``make test-back-checks`` then saw every project check fail on its bad input (the revision
check on a wrongly claimed revision and on a netlist with one tie removed among them). The figures of ``runs/signoff.csv`` were written by
``signoff run --record`` on an earlier clean clone of 0691875 (same RTL, constraints and flow),
whose final DEF and netlist are byte for byte those of this run.

The release closes the four findings of the review of release 1.0 (*Dapitan-PFE Design Review*,
section Review of release 1.0): the reset bypass built so that ``test_mode`` blocks ``rst_n`` in
the netlist, 561 spare cells, a read-only ID register whose revision bits come from tie pairs,
and DRC over more of the die.

.. code-block:: text

   PASS  crossings    14 of 14 items passed, 422 s
         note: mode shift only shifts scan chains, and was not searched
   PASS  slack        45 of 45 items passed, 875 s
   PASS  drc          3 of 3 items passed, 2874 s
         note: the deck ran on 60 of the die's 300 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3034 s
         note: survivor 13 (all): rtl/pfe_cdc_req.sv:38: u_ahb_regs.u_cdc.rst stuck at 0 ...
         note: survivor 101 (control): rtl/pfe_window.sv:257: the case match for 'IDLE: begin' inverted ...
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_point=48 bench_output_points=3346 synth_cells=35402 die_area_um2=27626
            core_area_um2=26906 cell_area_um2=6985.4 wire_length_um=2.7387e+05 power_mw=37.896
            period_ns=0.909 setup_slack_ns=0.037368 hold_slack_ns=0.008507 ...
   SIGNOFF PASS pfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   loop_report: PASS depth_test setup: loop 193.0 (cell 639, wire 5), control 149.9 (cell 681,
                wire 11), data 184.2 (cell 655, wire 13); ... accumulate setup: loop 76.3 (cell
                779, wire 3), control 59.8 (cell 775, wire 6), data 77.2 (cell 778, wire 3); ...
   clock_report: PASS clk ss insertion 200 to 221 ps, spread 21; ... 8776 of 10406 flops behind
                 465 clock gates (84.3%); ...
   vt_share: PASS SLVT 2572 of 41380 cells = 6.2% (limit 28%), LVT 38808, RVT 0
   keepout: PASS 18 x 18 um at the southwest corner holds no row, cell, pin or signal wire on M1 to M7
   scan_shift: PASS 16 chains of 359 to 670 flops, 10402 in all, 1024 bits shifted out as shifted in
   xprop: PASS 5 control outputs known in 4500 samples over 3000 ns after both resets
   revision_eco: PASS ID reads built 50460011, moved 504600ee with every revision bit moved to its other tie
   views_check: PASS 354 ports alike in pfe.v, pfe.lef, 2 models and 2 SDC; SDC clean on pfe.v at
                ss, ff; models within 3.0 ps of the flat timing (largest -0.6 ps, AHB outputs setup at ss)

Reset bypass
------------

Each reset synchronizer now instantiates its bypass leg as two kit cells, an inverter on
``test_mode`` and a NOR2 with the reset port, which synthesis keeps and the floorplan stage marks
dont_touch. With ``test_mode`` at 0 the NOR2's output is 0 in the netlist, so the crossings check
finds the raw reset only on the asynchronous clears. Both "other" entries were removed, and the
check passes with nothing listed as not verified (it does not search shift mode, so the shift entry
was not needed either):

.. code-block:: text

   PASS  crossings    14 of 14 items passed
         note: mode shift only shifts scan chains, and was not searched

A first version also kept the OR of the two legs as a kit cell. Synthesis then gated 68 fewer
flops than in release 1.0, the event counters among them, so the OR is left to synthesis. Four
register groups of one, two and sixteen bits that synthesis now leaves on the free clock load under
enables of fewer than four bits and are listed with that reason. The release-flag property of
mutant 13 was run again on the new synchronizer: it holds over 480 steps with 25 ns pulses (365 s),
fails at step 111 with 2.7 ns pulses, and its cover is reached at step 357.

Spare cells and revision ties
-----------------------------

The stage ``3_4_spares`` legalizes the placed design, shares 33 clusters of 17 cells among the
regions in proportion to their logic and places them with every other cell held. It printed:

.. code-block:: text

   clusters	33 of 17 cells each
   spare cells	561, 1.52% of 36997 placed cells
   spare area	68.32 um2
   utilization	0.5127 before, 0.5152 after (cells and macros over the core)

The 16 revision ties sit in abutting pairs, four of them one row apart. The revision check moved
every bit to its other tie in the final netlist and read 0x504600EE.

How the sign-off checks treat the spares, as read from their reports: ``placement`` and
``routing`` take them as placed and routed cells with their tie nets; ``electrical`` sees their
inputs driven by the ties and their outputs open; ``lvs`` traces the tie nets to their pins;
``power`` counts their leakage, and their inputs never switch. ``clocks``, ``slack``,
``constrained`` and ``crossings`` passed with the spare flops' clock pins tied low, and ``equiv``,
``rtl`` and ``gatesim`` passed with the spares in the routed netlist. No entry of the sign-off
configuration names them.
The project's clock report leaves ``spare_*`` flops out, and the views check accepts the unclocked
register warning only where every pin named belongs to a spare.

Timing
------

Setup at SS fell from +79.0 to +37.4 ps. The worst path now runs from a lane group's weight
register into a lane's product (``g_group[0]``, lane 2), and the accumulate loop keeps +59.8 ps
from its clear register. Two changes account for it. The spare stage legalizes the placement
before the clock tree, which the tree stage did alone before; a trial on the netlist of release 1.0
lost 29 ps with legalization alone and 5 ps more with the spares. Synthesis's own estimate of the
changed RTL kept 0 ps to spare at the clock, against 1 ps for release 1.0. Hold at FF is +8.5 ps, from ``hwdata``
into the request data of the AHB subordinate, as before.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R10 (release 1.0, e5c3c37)
     - R12 (release 1.1, 35ad37d)
   * - synthesized cells
     - 34,741
     - 35,402
   * - cells in the final layout, without fill and taps
     - 40,174
     - 41,380, of which 561 spares
   * - spare cells and their area
     - none
     - 561 in 33 clusters, 68.3 um2
   * - starting utilization (floorplan check), placed before and after the spares
     - 50.37%
     - 50.59%; 51.27% and 51.52%
   * - cell area
     - 6,855 um2
     - 6,985 um2
   * - setup at SS, hold at FF
     - +79.0 ps, +6.5 ps
     - +37.4 ps, +8.5 ps
   * - depth test: loop, control, data (setup at SS)
     - +166.1, +115.2, +154.1 ps
     - +193.0, +149.9, +184.2 ps
   * - depth test: loop, control, data (hold at FF)
     - +34.4, +31.4, +16.4 ps
     - +37.5, +30.7, +20.4 ps
   * - accumulate: loop, control, data (setup at SS)
     - +80.6, +76.8, +77.3 ps
     - +76.3, +59.8, +77.2 ps
   * - accumulate: loop, control, data (hold at FF)
     - +31.8, +28.1, +21.2 ps
     - +32.9, +21.8, +23.0 ps
   * - weight bus, setup and hold
     - +669.6, +11.5 ps
     - +682.3, +16.2 ps
   * - hold cells
     - 3,275
     - 3,579
   * - ``clk`` insertion at SS, spread
     - 203 to 225 ps, 21.6 ps
     - 200 to 221 ps, 21 ps
   * - flops behind a clock gate
     - 8,796 of 10,406 (84.5%), 466 gates
     - 8,776 of 10,406 (84.3%), 465 gates
   * - power on the workload at TT
     - 37.71 mW (20.37 in the macros, 4.18 in the clock network)
     - 37.90 mW (20.40 in the macros, 4.10 in the clock network)
   * - static IR drop, VDD and VSS
     - 1.24%, 1.22%
     - 1.24%, 1.23%
   * - SLVT share
     - 6.6%
     - 6.2%
   * - crossings notes
     - "listed with a reason, and not verified: other/rst_n"
     - none listed as not verified
   * - DRC windows checked
     - 60 of 300
     - 162 of 300 over nine draws, 0 markers

DRC draws
---------

The drc check ran on the release 1.1 layout with seeds 1 to 8, each in a run of its own
(``signoff run -j 3 signoff/pfe.toml --only drc --seed N --out ...``, 21 to 40 minutes each, two
or three side by side). The draws ran on a clean build of 0691875, whose final DEF and netlist equal
those of this run byte for byte and whose GDS differs only in the date fields of its structure
headers. The default draw is that of ``make signoff`` above. ``runs/drc_windows.py`` maps each
window's GDS to its tile of the 20 x 15 grid and gave:

.. list-table::
   :header-rows: 1

   * - Seed
     - Windows
     - New
     - Markers
     - Stock markers (not judged)
     - Covered so far
   * - default
     - 60
     - 60
     - 0
     - 73,686
     - 60 (20.0%)
   * - 1
     - 60
     - 29
     - 0
     - 68,239
     - 89 (29.7%)
   * - 2
     - 60
     - 23
     - 0
     - 71,436
     - 112 (37.3%)
   * - 3
     - 60
     - 18
     - 0
     - 72,183
     - 130 (43.3%)
   * - 4
     - 60
     - 10
     - 0
     - 68,346
     - 140 (46.7%)
   * - 5
     - 60
     - 7
     - 0
     - 71,751
     - 147 (49.0%)
   * - 6
     - 60
     - 1
     - 0
     - 68,359
     - 148 (49.3%)
   * - 7
     - 60
     - 7
     - 0
     - 69,081
     - 155 (51.7%)
   * - 8
     - 60
     - 7
     - 0
     - 66,062
     - 162 (54.0%)

No draw found a marker, so nothing needed a fix in the flow. The aim of 90% of the windows was
not reached: the eight draws allowed by the plan covered 162 of the 300 (54.0%). The draws overlap
far more than independent draws of 60 would (those would cover about 87% after nine), and the
last four added 22 windows in all, so further seeds would add little. Of the 226 windows that
hold logic cells, 158 were checked. The map below shows checked windows (``#``), unchecked
windows with logic (``o``) and unchecked windows without logic, under the SRAM macros or in the
keep-out (``.``), north at the top:

.. code-block:: text

   .o#.o.o#.#ooooo##.oo
   .o#.o.o#.ooo#oooo...
   ..#.o.oo.#o#########
   .oo...oo.##########.
   o####ooooo##########
   ########o..##o######
   o#######o..##o######
   o########..#########
   o########..#########
   o.#######ooo########
   ..oo##oo#o##########
   ...oo...o..#########
   ....o.#.oo.#######..
   .#.oo.#.oo.o#####o.o
   ...oo.o.##.o..o.....

The unchecked windows with logic lie mostly in the channels between the SRAM banks and along
the north and south edges.

Notes that bound the verdict
----------------------------

- The RTL check rests on 20,000 random cycles for 628 of 32,161 compare points (products of the
  lane multipliers), which it could not prove. The count moves from run to run, and this is the
  figure of R12.
- DRC covered 162 of the die's 300 windows over nine draws, short of the 90% aimed at (see DRC
  draws). 73,686 markers of the default draw lie in 19 rules that stock blocks break too, and
  are not judged.
- ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device
  was extracted. The SRAM macros are black boxes taken as their LEF pins.
- Power, IR drop and every timing figure through the SRAM macros rest on their typical-only
  views, so they are estimates. Glitch power is left out.
- Equivalence was compared with ``scan_en`` and ``test_mode`` at 0 only. Scan shift is covered by
  the project's own shift simulation.
- Mutants 13 and 101 survive: 101 is proved equivalent at the ports of the window unit only, and
  13 is argued with a bounded property on its reset-length step (*Dapitan-PFE Verification*,
  section Mutants that survive).
- The metal-only revision change was simulated on the netlist only; no ECO of the routed
  database was made.
