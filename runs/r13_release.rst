R13: release 1.2, a metal-only change on release 1.1's base layers
===================================================================

Commit 5e9e8e8 was cloned into an empty folder and built with ``make signoff`` (23 December, from
18:55 to 19:32 on four threads). The flow took commit 35ad37d from the history and rebuilt release
1.1's layout with that commit's own flow (2 minutes), checked its final DEF and netlist against
``flow/base_release_1_1.sha256``, applied the metal change (18 s) and wrote the final database,
GDS and views (1 minute). The project's checks then passed, and the sign-off gave SIGNOFF PASS
with ``frozen`` judged. ``signoff run signoff/pfe.toml --release`` ran on the same build folder
with its own output folder once the sign-off had started, and gave ``SIGNOFF PASS pfe: 30 passed;
not applicable: antenna, rebuilt, levels, faults`` with the same figures and nothing open.
``make test-back-checks`` on the same
build first failed at its last bad input, because the expected message was stale (the ECO stage
had gained the revision check of cbee449, which fails that input first). Commit ea224ae fixed the
grep, and the target then passed on the same build with every check failing on its bad input.

The digest in ``flow/base_release_1_1.sha256`` was taken from a rebuild of commit 35ad37d in the
working build of this session, whose ``slack`` and ``placement`` checks gave R12's recorded
figures (setup +37.368 ps, hold +8.507 ps, 6,985.4 um2 of cells). This run's rebuild of the base
matched it.

A shallow clone (``git clone --depth 1``) fetched commit 35ad37d from its origin and extracted it,
and a copy of the tree without history stopped at the base with its message and built nothing.

``runs/signoff.csv`` was rewritten by ``signoff run --record`` (bench, size, placement, routing,
power, slack, sdc, constrained, exceptions) on the build of commit cbee449, whose final DEF and
netlist are those of this run byte for byte. The hold figure had moved by 4.6%, outside the
record's 2%. This run's record check compared against those figures and passed, and ``signoff run --record``
with the same groups on this run's build afterwards wrote the same values, leaving the file
unchanged.

.. code-block:: text

   PASS  frozen       16 of 16 items passed, 150 s
   PASS  equiv        6 of 6 items passed, 298 s
         pass registers: 10415 of 10415 registers' next states proved equal to the synthesised netlist
   PASS  slack        45 of 45 items passed, 299 s
   PASS  rtl          7 of 7 items passed, 1343 s
         note: not a full proof: 628 of 32161 compare points rest on 20000 random cycles (...)
   PASS  gatesim      24 of 24 items passed, 1711 s
   PASS  drc          3 of 3 items passed, 1834 s
         note: the deck ran on 60 of the die's 300 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1969 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_point=48 bench_output_points=3346 synth_cells=35385 die_area_um2=27626
            core_area_um2=26906 cell_area_um2=6985.4 wire_length_um=2.7408e+05 power_mw=37.896
            period_ns=0.909 setup_slack_ns=0.037368 hold_slack_ns=0.008897 ...
   SIGNOFF PASS pfe: 30 passed; not applicable: antenna, rebuilt, levels, faults

   revision_eco: PASS ID reads built 50460012, moved 504600ed with every revision bit moved to its other tie
   revision_eco: PASS ID reads built 50460011, moved 504600ee with every revision bit moved to its other tie
   eco_paths: PASS worst setup 677.4 ps through haddr[1] at ss, worst hold 51.6 ps through net1598 at ff
   views_check: PASS 354 ports alike in pfe.v, pfe.lef, 2 models and 2 SDC; SDC clean on pfe.v at
                ss, ff; models within 3.0 ps of the flat timing (largest -1.2 ps, AHB inputs setup at ss)

The change
----------

An unaligned word transfer on the AHB-Lite port now gets the two-cycle ERROR and changes nothing
(*Dapitan-PFE Design Review*, row M1). In the RTL, size bit 0 is read as
``hsize[0] | haddr[1] | haddr[0]`` at one net, for the direct decision and the captured size, and
the revision parameter is 0x12. In the base netlist the port buffer of ``hsize[0]`` drives
``net1598``, which feeds the size decision and the hold buffer in front of ``capture_size[0]``, so
the same function is built at that net from spares. The patch list reads:

.. code-block:: text

   reconnect  input1598/Y -> eco_size_0           (net1598 loses its old driver)
   buffer     haddr[1] -> eco_offset_1            spare_12_buffer_2, 58.9 um from its port
   buffer     haddr[0] -> eco_offset_0            spare_12_buffer_1, 59.5 um from its port
   nand2      eco_offset_none, eco_size_0_n -> net1598   spare_12_nand2_1
   inverter   eco_size_0 -> eco_size_0_n          spare_12_inverter_1
   nor2       eco_offset_1, eco_offset_0 -> eco_offset_none   spare_12_nor2_2
   tie        bit 0: u_ahb_regs._0179_ from bit0_tie_hi to bit0_tie_lo
   tie        bit 1: u_ahb_regs._0215_ from bit1_tie_lo to bit1_tie_hi

Cluster 12 (near x = 105 um, y = 106 um) held the nearest free spare of every kind. The 17 pin
edits changed 13 nets: the eight above with wiring, the cluster's low tie net, which lost five
inputs, the two revision nets, and the nets of the two open twins, which have no wiring. They were routed
in a scratch copy of the layout in which the other 43,736 nets were held as special wiring. The
router finished with 0 violations on the changed nets; it also printed that 9 violations among
cells and fixed wiring were not counted, the same 9 that it prints for a scratch copy of the base
with no change at all, so they belong to the base as the router sees it (the sign-off's routing
and drc checks pass). The stage then found every other net, the 797 clock nets included, and every
cell, pin and supply wire equal to the base's DEF line for line.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R12 (release 1.1)
     - R13 (release 1.2)
   * - cells in the final layout
     - 41,380
     - 41,380, none added, removed, resized or moved
   * - spare cells in use / free
     - 0 / 561
     - 5 / 556 (2 buffers, 1 inverter, 1 NAND2, 1 NOR2, all of cluster 12)
   * - synthesized cells (reference)
     - 35,402
     - 35,385, resynthesis of the new RTL, the reference of ``equiv``
   * - nets rerouted (``frozen``)
     - n/a
     - 11 (13 changed, two without wiring)
   * - new wiring
     - n/a
     - 246 um, M1 pin vias and M2 to M5 (M4 93 um, M5 147 um)
   * - setup at SS, ``func`` / ``shift``
     - +37.4 ps / +640.1 ps
     - +37.4 ps / +640.1 ps
   * - setup at TT / FF, ``func``
     - +170.8 ps / +224.0 ps
     - +170.4 ps / +224.0 ps
   * - hold at SS / TT / FF, ``func``
     - +22.3 / +14.3 / +8.5 ps
     - +22.5 / +14.3 / +8.9 ps
   * - worst ``hclk`` path through the patch
     - n/a
     - setup +677.4 ps at SS (``haddr[1]`` to ``hrdata[1]``), hold +51.6 ps at FF (through ``net1598``)
   * - loops, setup at SS / hold at FF
     - depth test +149.9 / +20.4 ps, accumulate +59.8 / +21.8 ps
     - the same
   * - clock insertion and spread, ``clk`` at SS
     - 200 to 221 ps, 21 ps
     - the same (no clock wire moved)
   * - power on the workload at TT
     - 37.90 mW (20.40 in the SRAMs)
     - 37.90 mW (20.40 in the SRAMs)
   * - static IR drop, VDD / VSS
     - 1.24% / 1.23%
     - 1.24% / 1.23%
   * - ``frozen``
     - not applicable
     - 16 of 16 items, 0 changes; cells added, removed, resized, moved 0
   * - equivalence with the resynthesized RTL
     - n/a
     - 10,415 registers, 197 outputs, 865 macro inputs proved
   * - bench, coverage, mutants
     - 16/16, 99.8/98.9%, 29/30 and 19/20
     - 16/16, 99.8/98.9%, 29/30 and 19/20 (survivors 13 and 101)

The release 1.1 column of the timing rows comes from ``signoff run --only slack,placement`` on the
rebuilt base, whose figures equal R12's recorded ones (setup +37.368 ps, hold +8.507 ps, 6,985.4
um2). The hold at FF moved by +0.4 ps on ``hwdata[12]`` to ``request_data[12]``, a path that the
patch does not touch. Extraction gave 307 nets other than the patch's a slightly different
capacitance, the AHB data inputs among them, whose M5 wires on the north edge now run beside the
new offset wires (``hwdata[12]`` from 0.824 to 0.830 fF).

DRC draws
---------

The ECO stage lists the ten windows (row x 20 + column of the 20 by 15 grid) that the changed
wiring crosses: 209, 210, 230, 231, 250, 270, 287, 288, 289 and 290. The sign-off draw of this run
and four further seeds were run on a copy of the signed-off build (final DEF sha256 652356dc...,
GDS 64de8605..., those of this run), each with its own output folder
(``signoff run -j 2 signoff/pfe.toml --only drc --seed N --out ...``, about 20 minutes each). The
table comes from ``runs/drc_windows.py --listed``.

.. code-block:: text

   seed  windows  new  markers  covered  share  listed_new  listed_covered
   0     60       60   0        60       20.0%  3           3 of 10
   1     60       29   0        89       29.7%  0           3 of 10
   2     60       23   0        112      37.3%  0           3 of 10
   3     60       18   0        130      43.3%  0           3 of 10
   4     60       10   0        140      46.7%  0           3 of 10

Seeds 1 and 2 added none of the listed windows, which ended the draws by the plan's rule, and seeds
3 and 4, already running, added none either. Windows 210, 230 and 231 were checked with no marker.
Windows 209, 250, 270, 287, 288, 289 and 290 were never checked by the deck: the vertical M5 run
to cluster 12 and the north-edge stretch where the offset wires leave their pins. The router's
own rules (0 violations on the changed nets) and the sign-off's routing check cover them, but
not the KLayout deck. Draws of seeds 1 to 4 on an earlier build with the same final DEF (its
GDS streamed in another session, so its digest differs) covered the same 132 windows with no marker.

As a probe, ``equiv`` was run with the base layers' DEF in place of the final one, against the same
resynthesized RTL, in a scratch copy of the project. It failed, with 42 of 10,415 registers'
next states differing (``capture_size[0]`` and the read data registers among them), so the
equivalence of the final netlist rests on the metal change and not on the base alone.

What went unchecked
-------------------

- Seven of the ten windows that the changed wiring crosses were not checked by the DRC deck (above).
- The patch's function rests on ``equiv`` (a full proof against the resynthesized RTL), ``rtl``
  (with the 628 lane product points on random cycles as before), gate simulation of the new
  testbench and the revision check. The scan shift, four-state and crossings checks passed on the
  final netlist, which has no new register.
- The query took every spare from cluster 12, so the offset nets run about 60 um from the north
  pins. Their paths keep over 650 ps of setup slack, and no timing repair was needed.
