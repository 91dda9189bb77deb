R14: release 1.2.1, release 1.2 kept as an ECO on the frozen design
====================================================================

Release 1.2.1 changes the form of the repository and nothing of the layout. Release 1.1 is back in
the tree as the frozen design (``rtl/``, ``tb/``, ``model/``, ``tests/cases/``, the constraints,
the flow through the final database and ``signoff/pfe.toml``, as at commit 35ad37d), and release
1.2 is an ECO on it: the RTL, testbench and model changes as patches in ``eco/``, the metal edit
list ``eco/metal_edits.toml``, the stage that applies it to the frozen design's own final database,
and the change's sign-off configuration ``signoff/pfe_1_2.toml``.

Commit 017d82e was cloned into an empty folder and built with ``make signoff`` (23 December, from
22:46, four threads). The flow built the frozen design from ``rtl/`` to its final database in
``build/pfe`` and checked its DEF and netlist against ``flow/base_release_1_1.sha256``, made the
patched copy in ``build/pfe_1_2/src``, synthesized it, applied the metal change and wrote the
shipped database, GDS, views and pictures in ``build/pfe_1_2``. The project's checks passed, and
the two sign-offs ran one after the other, each into its own folder. ``make signoff`` ended with
exit 0 after 4,553 s. ``signoff run --release`` of each configuration ran on the same build, each
with its own output folder, started once the build was done, and both passed with the same figures
and nothing open. ``make test-back-checks`` then passed on the same build, every check failing on
its bad input, the two new ones included.

.. code-block:: text

   signoff run -j 4 signoff/pfe.toml --out build/signoff/pfe
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run -j 4 signoff/pfe_1_2.toml --out build/signoff/pfe_1_2
   PASS  frozen       16 of 16 items passed, 175 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pfe_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff run -j 4 signoff/pfe.toml --release --out build/signoff_release/pfe
   SIGNOFF PASS pfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run -j 4 signoff/pfe_1_2.toml --release --out build/signoff_release/pfe_1_2
   SIGNOFF PASS pfe_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults

   revision_eco: PASS ID reads built 50460012, moved 504600ed with every revision bit moved to its other tie
   revision_eco: PASS ID reads built 50460011, moved 504600ee with every revision bit moved to its other tie
   eco_paths: PASS worst setup 677.4 ps through haddr[1] at ss, worst hold 51.6 ps through net1598 at ff
   views_check: PASS 354 ports alike in pfe.v, pfe.lef, 2 models and 2 SDC; SDC clean on pfe.v at
                ss, ff; models within 3.0 ps of the flat timing (largest -1.2 ps, AHB inputs setup at ss); 8 s
   test-back-checks: PASS every check failed on its bad input

The goals of ``signoff/pfe_1_2.toml`` read ``cells_added``, ``cells_removed``, ``cells_resized``
and ``cells_moved`` 0 (at most 0) and ``nets_rerouted`` 11 (at most 11). The sign-off's lock check
lists its limits item only for a configuration named after the locked limits file, so its report
for ``pfe_1_2`` holds the files item alone. That configuration includes
``signoff/pfe.limits.toml`` in its first line, and the limits in its report (IR drop at most 3%,
the clocks and port budgets) are the locked ones.

Digests
-------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - File
     - R13 (commit 5e9e8e8)
     - R14 (commit 017d82e)
   * - shipped final DEF
     - ``652356dc71fae4236dec505d1b6518f09f0d06b210e8878e80e1c404f8a2c154``
     - the same (``build/pfe_1_2/6_final.def``)
   * - shipped final netlist
     - ``314fa42267daf997f46287afa5ab244390c72e0330da799ef2666c89daa0a34e``
     - the same (``build/pfe_1_2/6_final.v``)
   * - frozen design's final DEF
     - ``b416d861ffb3a4f24c0f27d0dea9f788741e664672c7ef38f1ab4e7096b09cb1`` (rebuilt from 35ad37d)
     - the same (``build/pfe/6_final.def``, built from ``rtl/``)
   * - frozen design's final netlist
     - ``264fc76eb94cc78d0f60600c16a7a5e7deb16cdf0a37ac7be3567577bf9437a3``
     - the same (``build/pfe/6_final.v``)

The R13 digests of the shipped files were read from a rebuild of commit 74a3122 (R13's flow)
made at the start of this work, whose DEF digest equals the one that the R13 record gives. GDS
digests differ from build to build, because the stream holds its date.

An export of the tree without history (``git archive 83ad260`` into an empty folder) built with
``make`` to the same four digests in 4 minutes 23 seconds, on a machine busy with two sign-off
runs. Nothing is fetched from the history any more.

Both configurations were recorded before the clean run: ``signoff run --record`` of
``signoff/pfe.toml`` and of ``signoff/pfe_1_2.toml`` (whole runs, side by side) on the working
build of commit 83ad260, whose four final files have the digests above, gave SIGNOFF PASS for
both and wrote ``runs/signoff.csv`` (commit e53c5d8). The rows of ``pfe`` are release 1.1's
figures again (hold +8.507 ps, 35,402 synthesized cells), and those of ``pfe_1_2`` are R13's.

R13 against R14
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R13 (release 1.2)
     - R14, shipped change (frozen design)
   * - cells in the final layout
     - 41,380, none added, removed, resized or moved
     - the same (41,380)
   * - synthesized cells
     - 35,385
     - 35,385 (35,402)
   * - nets rerouted
     - 11
     - 11, goal at most 11 (n/a)
   * - setup at SS, ``func``
     - +37.4 ps
     - +37.4 ps (+37.4 ps)
   * - setup at TT / FF, ``func``
     - +170.4 / +224.0 ps
     - the same (+170.8 / +224.0 ps)
   * - hold at SS / TT / FF, ``func``
     - +22.5 / +14.3 / +8.9 ps
     - the same (+22.3 / +14.3 / +8.5 ps)
   * - paths through the patch, setup at SS / hold at FF
     - +677.4 / +51.6 ps
     - the same (n/a)
   * - loops, setup at SS / hold at FF
     - depth test +149.9 / +20.4 ps, accumulate +59.8 / +21.8 ps
     - the same (the loop report reads the shipped layout only)
   * - clock insertion and spread, ``clk`` at SS
     - 200 to 221 ps, 21 ps
     - the same (the clock report reads the shipped layout only)
   * - power on the workload at TT
     - 37.90 mW
     - 37.90 mW (37.90 mW)
   * - static IR drop, VDD / VSS
     - 1.24% / 1.23%
     - the same (the same)
   * - wire length
     - 274,085 um
     - 274,085 um (273,868 um)
   * - equivalence with the synthesized netlist
     - 10,415 registers, 197 outputs, 865 macro inputs
     - the same (the same, against the frozen synthesis)
   * - RTL comparison, points on random cycles
     - 628 of 32,161
     - 628 (628; 510 in its ``--release`` run)
   * - bench, coverage, mutants
     - 16/16, 99.8/98.9%, 29/30 and 19/20
     - the same (the same), survivors 13 and 101 in both
   * - DRC, sign-off draw
     - 60 windows, 0 markers, 3 of the 10 listed windows
     - the same 60 windows, 0 markers (the same), tabled from the ``--release`` runs

The two columns of R14 are equal to R13 and R12 in every figure that both report. The frozen design's hold at FF is
+0.4 ps below the shipped one's, as R13 found between the base and the change. The number of RTL
compare points left to random cycles moves from run to run, as before.

Time of each part
-----------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part of ``make signoff`` (clean clone, four threads)
     - Time
   * - frozen design from synthesis to its final database and digest
     - 2 minutes (synthesis 7 s, tree 29 s, routing 27 s, final 38 s)
   * - metal change and shipped database
     - 56 s (``5_5_eco`` 19 s, final 37 s)
   * - patch step, synthesis of the patched RTL, views, pictures
     - 36 s (6, 6, 13 s and the pictures)
   * - the project's layout checks
     - 1 minute
   * - sign-off of ``signoff/pfe.toml``
     - 39 minutes
   * - sign-off of ``signoff/pfe_1_2.toml``
     - 32 minutes
   * - the whole target
     - 4,553 s
   * - ``--release`` of each, side by side with the above
     - 2,276 s and 2,359 s
   * - ``make test-back-checks`` afterwards
     - 2 minutes 8 seconds

The sign-offs shared the machine with the two release runs and with an investigation's DRC draws,
so their times are longer than on an idle machine.

The patch step
--------------

``flow/eco_patch.py`` copies ``rtl/``, ``tb/`` and ``model/`` into an empty ``build/pfe_1_2/src``,
applies ``eco/rtl.patch``, ``eco/tb.patch`` and ``eco/model.patch`` with ``patch -p1 --fuzz=0``,
and stops on any output line other than the name of a patched file, so fuzz, an offset, a reject
or a reversed patch stops the build. The case generator of the patched copy then writes every case
into ``build/pfe_1_2/src/tests/cases``, which equal release 1.2's committed cases file for file.
A patch whose first context line was changed (``capture_write`` to ``capture_writes``) was seen to
apply with ``Hunk #1 succeeded at 76 with fuzz 1`` and exit 0 under patch's default fuzz, and the
step stops on it (``make test-back-checks``). A copy of ``rtl/`` with one line added at the top
made every hunk apply with an offset of one line, and the step stopped on that too.

The patched testbench reads its cases from ``+cases``, which every run of ``eco/design.json``
gives. A copy of that design file pointing at a folder that does not exist was run by the
sign-off's bench check, and every run failed with ``no case files`` (``make test-back-checks``):

.. code-block:: text

   fail run/test=csr,cases=cases: BENCH FAIL, after: ERROR: no case files for run csr under
        build/pfe_1_2/bad_inputs/no_cases/tests/cases/csr/

The router's nine violations
----------------------------

R13 notes that the router, routing the changed nets in the scratch copy, printed that 9
violations among cells, supplies and blockages were not counted. The router's own checker, run on
a DEF, lists them, and gives the same nine, byte for byte, on the scratch copy before and after
routing, on a scratch copy of the base made by the flow's scripts with no edit at all, and on the
final DEFs of releases 1.1 and 1.2. Release 1.1's own routing stage printed the same count.

.. list-table::
   :header-rows: 1
   :widths: 8 10 30 12 40

   * - Rule
     - Layers
     - Place (um)
     - Window
     - Objects
   * - metal spacing
     - M5, M6, M7
     - x 4.54 to 4.94, y 18.000 to 18.063
     - 20
     - VDD via stack of the M9 strap at x = 4.740, and the keep-out's routing obstruction
   * - metal spacing
     - M5, M6, M7
     - x 9.94 to 10.34, y 18.000 to 18.063
     - 21
     - VDD via stack of the M9 strap at x = 10.140, and the obstruction
   * - metal spacing
     - M5, M6, M7
     - x 15.34 to 15.74, y 18.000 to 18.063
     - 21
     - VDD via stack of the M9 strap at x = 15.540, and the obstruction

The power grid joins each rail to M9 with a stacked via at every strap crossing. The first row
above the southwest keep-out has its VDD rail at y = 18.090 um, and the 54 nm pads of its stacks
on M5, M6 and M7 reach down to y = 18.063 um. The floorplan puts a routing obstruction on M1 to M7
over the keep-out, from (0, 0) to (18, 18) um, which the checker treats as wide metal, so 72 nm
is needed and 63 nm is there. With the obstruction removed, or its top edge moved to 17.991 um,
the checker finds none, and at 17.992 um it finds the nine again. The special wiring of the
scratch copy plays no part, since VDD is special wiring in every copy and no signal net is named.
The router does not count them because both objects are fixed.

All nine are present in the shipped DEF, unchanged since release 1.1. They are not in the GDS as
the sign-off's drc check reads it, because the stream leaves DEF blockages out, and a geometry
query of the GDS found no M5, M6 or M7 shape inside the keep-out or in the 72 nm below the three
pads. Neither sign-off check speaks to them. The routing check judges signal wiring against fixed
wiring, and its tile reports name no marker on VDD, VSS or an obstruction, so a supply-to-blockage
pair is not judged. The drc check reads the GDS, and neither window 20 nor 21 was in R13's five
draws or in R14's two sign-off draws. R13's remark that the sign-off's routing and drc checks
pass is therefore no evidence about them.

They stay open. The block's GDS has no violation there, but SoC metal on M5 to M7 drawn up to the
keep-out's edge would break the rule beside the three pads, and the block's LEF obstructs its
whole outline, keep-out included, so it does not tell a router. *Dapitan-PFE Integration Notes*,
section Placement in the SoC, gives the 72 nm. Moving the stacks, the first row or the keep-out's
edge changes base layers, which a metal-only release does not allow.

DRC window table
----------------

The same reading found that ``runs/drc_windows.py`` named the wrong tile for a window with no
cells of its own, in the keep-out or over a macro. Such a window holds the nearest tap, which the
sign-off adds, and the script took the tile of the small shapes, which is the tap's. It now takes
the tile whose box, grown by the cut's 0.6 um, the most shapes touch. In R13's draws, repeated with
the same seeds on a rebuild of R13's layout, this moves three windows (seed 2: 21 to 1; seed 4: 46 to 47 and 267 to 268), and
the table's counts and the ten listed windows stay as R13 gives them:

.. code-block:: text

   seed  windows  new  markers  covered  share  listed_new  listed_covered
   0     60       60   0        60       20.0%  3           3 of 10
   1     60       29   0        89       29.7%  0           3 of 10
   2     60       23   0        112      37.3%  0           3 of 10
   3     60       18   0        130      43.3%  0           3 of 10
   4     60       10   0        140      46.7%  0           3 of 10

R12's draws were not kept, so its figure of 162 windows was not tabled again.

CI
--

``.ci/run`` with an empty ``HOME`` on a clean clone ran ``make ci`` to exit 0 in 616 s on commit
8945215, which differs from 017d82e in the DRC table script and documents only, with one sign-off
run of R14 beside it (822 s on commit 6c00607, beside two sign-off runs). Of the shipped change it
ran the patch step, the model's tests on the patched copy (117 passed) and on the frozen one (41
passed), and lock, design, bench, coverage and mutants of ``signoff/pfe_1_2.toml`` (16 runs,
coverage 3 of 3 items, mutants 2 of 2). Of the frozen design it ran lock, design and bench of
``signoff/pfe.toml``, the flow through placement with the floorplan and scan check (71 passed) and
its bad inputs (9 passed), equivalence of the placed netlist (14 s), the early sign-off, and the
flow on to the final database with its digest. It then applied the metal change, read ID 0x50460012
and 0x50460011, reported the paths through the patch and passed ``frozen`` (16 of 16 items).

What went unchecked
-------------------

- Seven of the ten windows that the changed wiring crosses (209, 250, 270, 287 to 290) and the
  two windows of the keep-out clearance (20, 21) were never drawn by the DRC deck. R14's sign-off
  draws covered the same 60 windows as R13's first draw.
- The nine places of the keep-out clearance are open, in the shipped layout and in release 1.1
  (above). No check of the block judges them.
- Figures of the frozen design's own views, loop report and clock report were not made, since
  ``make views`` and those reports read the shipped layout. The frozen design's sign-off judges
  its timing, clocks and layout in full.
- The build does not compare the patched copy with release 1.2's tree. It was compared once,
  before the commit, with the tree of commit 74a3122, whose RTL, testbench, model and cases are
  release 1.2's: the RTL, the model and the regenerated cases were equal file for file, and the
  testbench differed only by the case folder that ``+cases`` now gives.
- The lock check does not judge that ``signoff/pfe_1_2.toml`` includes the locked limits (above).
- As before, the RTL comparison leaves 628 compare points to 20,000 random cycles, mutants 13 and
  101 survive, LVS traces metal only, and the SRAM figures are estimates from typical-only views.
