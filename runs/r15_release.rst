R15: release 1.3, all layers rebuilt with the keep-out open to the SoC
======================================================================

Release 1.3 takes release 1.2's unaligned-transfer change into ``rtl/``, ``tb/``, ``model/`` and
``tests/cases/`` as plain sources with revision 0x13, and rebuilds every layer. The floorplan keeps
a clearance band along the southwest keep-out's inner edges, so that the three VDD via stacks whose
pads stood 63 nm from the square (the router's nine uncounted violations of R14) are gone, and the
hand-off LEF leaves the square open below M8. Both reset ports get a buffer of their own. The
metal-change tooling stays, and runs on the release's final database through a trial change in
``tests/cases/eco_trial``.

Commit dbd6c55 was cloned into an empty folder and built with ``make signoff`` (24 December, from
03:27, four threads). The flow built the release from ``rtl/`` to its final database, GDS, views
and pictures in ``build/pfe`` and checked its final DEF and netlist against
``flow/release_1_3.sha256``. The project's checks passed, and the sign-off ran into
``build/signoff/pfe``. ``make signoff`` ended with exit 0 after 2,706 s.
``signoff run --release`` ran on the same build into its own folder, started once the views were
written, and passed with the same figures and nothing open (2,343 s).

.. code-block:: text

   signoff run -j 4 signoff/pfe.toml --out build/signoff/pfe
   PASS  drc          3 of 3 items passed, 2325 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_point=48 bench_output_points=3346 synth_cells=35501 die_area_um2=27626
     core_area_um2=26906 cell_area_um2=6989.3 wire_length_um=2.71e+05 power_mw=37.884 period_ns=0.909
     setup_slack_ns=0.053307 hold_slack_ns=0.009424 timed_endpoints=44352 exceptions=16
     excepted_endpoints=1298 max_delays_ns=0.9
   SIGNOFF PASS pfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make signoff exit 0 in 2706 s

   signoff run -j 4 signoff/pfe.toml --release --out build/signoff_release/pfe
   SIGNOFF PASS pfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   6_final.def: OK
   6_final.v: OK
   router_drc: PASS no violation in build/pfe/6_final.def, counted or not
   revision_eco: PASS ID reads built 50460013, moved 504600ec with every revision bit moved to its other tie
   scan_shift: PASS 16 chains of 359 to 670 flops, 10402 in all, 1024 bits shifted out as shifted in
   xprop: PASS 5 control outputs known in 4500 samples over 3000 ns after both resets
   vt_share: PASS SLVT 2938 of 41492 cells = 7.1% (limit 28%), LVT 38554, RVT 0
   views_check: PASS 354 ports alike in pfe.v, pfe.lef, 2 models and 2 SDC; pfe.lef read back clean,
     open in the 18 um square on 17 layers and closed on 4; SDC clean on pfe.v at ss, ff; models
     within 3.0 ps of the flat timing (largest -0.6 ps, m_axis_tready setup at ff); 10 s

Stage times of the build (``build/pfe/times.txt``): synthesis 8 s, floorplan, scan swap and grid
8 s, placement, stitching and spares 20 s, clock tree 58 s, routing and fill 34 s, finishing 39 s,
views 15 s. The back-checks took about four minutes and the sign-off the rest.

Digests
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - sha256 (R15, ``build/pfe``)
   * - final DEF
     - ``2e99549683c08557fe533fdeda4af8f78f07238e6dc279d4cde39f1736a0ba4d``
   * - final netlist
     - ``f181da66d6058fec2eb27f8616e3a4e2d7e002da813b3add11a83c18e67604b2``

These are the digests in ``flow/release_1_3.sha256``, written by ``make release-digest`` from the
working build. The clean run, a CI run of commit d5d84d0 in a clean clone and the working build all
gave them. GDS digests differ from build to build, because the stream holds its date.

R14 against R15
---------------

R14's figures are those of the shipped layout (release 1.2 on release 1.1's base layers).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - R14
     - R15
     - Cause
   * - setup at SS
     - +37.4 ps
     - +53.3 ps
     - new placement (below)
   * - hold at FF
     - +8.9 ps
     - +9.4 ps
     - new placement and hold repair
   * - depth-test loop, worst start class, setup / hold
     - +149.9 / +20.4 ps
     - +136.7 (control) / +20.2 ps
     - new placement
   * - accumulate loop, worst start class, setup / hold
     - +59.8 / +21.8 ps
     - +86.9 (clear) / +20.8 ps
     - new placement
   * - synthesized cells
     - 35,385 (patched RTL), 35,402 (frozen design)
     - 35,501
     - revision value (below)
   * - final cells
     - 41,380
     - 41,492
     - synthesis, two reset port buffers, hold repair
   * - cell area
     - 6,985.4 um2
     - 6,989.3 um2
     - as above
   * - starting utilization
     - 50.59%
     - 50.63%
     - synthesis
   * - spare cells
     - 561, 1.52% of 36,997, 5 used
     - 561, 1.51% of 37,060, none used
     - the spares of release 1.3 are all free
   * - gated flops
     - 8,776 of 10,406
     - 8,776 of 10,406
     -
   * - SLVT share
     - 6.2%
     - 7.1%
     - timing repair of the new placement
   * - IR drop, VDD / VSS
     - 1.24% / 1.23%
     - 1.24% / 1.22%
     - the grid lost one rail segment west of bank 0
   * - power at TT
     - 37.90 mW
     - 37.88 mW
     -
   * - wire length
     - 274,085 um
     - 271,003 um
     - new placement
   * - clock skew, ``clk``
     - 21 ps (insertion 200 to 221 ps at SS)
     - 18 ps (191 to 210 ps)
     - new tree
   * - router's rule check of the final DEF
     - 9 (uncounted by routing)
     - 0
     - the band
   * - nearest block shape above the square
     - 63 nm (M5 to M7 pads)
     - 333 nm (M5 to M7 pads of row 64's stacks)
     - the band
   * - hand-off LEF in the square
     - obstructed on every layer
     - open on the implants, M1 to M7 and V1 to V6
     - ``flow/lef_open.py``
   * - coverage, lines / branches
     - 99.8% / 98.9%
     - 99.8% / 98.9%
     -
   * - mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
     - survivors 13 and 101 as before
   * - ID
     - 0x50460012
     - 0x50460013
     -

Synthesis is sensitive to the whole input. The revision value alone moves it: ``rtl/`` with
``REVISION`` set back to 0x12 synthesizes to 35,385 cells, R14's count for the patched RTL, and
with 0x13 to 35,501, every unit moving by a few cells. The placement of release 1.3 is therefore
new across the die, not only at the keep-out, and the slack and loop figures moved with it; R12
found the same spread of about 30 ps from legalization alone. The flow's own report puts the worst
setup endpoints in the high requantization unit's product registers.

The keep-out
------------

``flow/keepout_band.tcl`` reads the band of each layer from the technology LEF in OpenROAD (the
layout tool's database answers no end-of-line query):

.. code-block:: text

   keepout_band: M1 0.031 um from spacing 18 wide 18 eol_keepout 31 (database units)
   keepout_band: M2 0.031 um from spacing 18 wide 18 eol 18 end_to_end 31 eol_keepout 31 (database units)
   keepout_band: M4 0.072 um from spacing 24 wide 72 eol 24 end_to_end 40 eol_keepout 48 (database units)
   keepout_band: M7 0.072 um from spacing 32 wide 72 eol 30 end_to_end 40 eol_keepout 48 (database units)

The floorplan cuts 64 rows to start east of x = 18.099 um (the widest band and the stacks' 27 nm
reach), which removes row 63's segment west of image bank 0; the segments of rows 0 to 62 there
were empty already because of the bank's halo. The routing obstructions are the square grown by
each layer's band. The grid stage's check passed, and found 18 shapes with the rows left in:

.. code-block:: text

   keep-out: 64 rows start east of 18.099 um, below 18.099 um
   pdn: no grid shape on M1 to M7 or their cuts in the keep-out or its band
   router_drc: PASS no violation in build/pfe/6_final.def, counted or not
   keepout: PASS the 18 x 18 um square at (0,0) holds no cell, and neither it nor its band (M1-M3
     0.031, M4-M7 0.072, V1-V2 0.031, V3-V6 0.072 um) any shape on M1-M7, V1-V6; 29518 shapes and
     5181 cells looked at within 27 um of the corner, every layer seen outside the band (fewest: V5
     123); DEF: no row, component or pin in the square (1780 rows, 435135 components as in the GDS,
     356 pins)

The router's rule check (``drt::check_drc`` over the whole DEF) reports 0 violations on R15's final
DEF, against 9 on release 1.2.1's. The keep-out check fails on release 1.2.1's GDS with 18 shapes
(M5 9, M6 6, M7 3), the pads of the three stacks. The nearest shapes above the square are the M5
to M7 pads of row 64's stacks at y = 18.333 um, and the M1 and M2 rails of row 64 run from x = 1.08
to 18.036 um at 351 nm above it. Nothing of the block lies within 1 um east of the square below
y = 18 um, since image bank 0's halo starts there.

The views read-back reads ``pfe.lef`` after the stock technology LEF in OpenROAD's LEF reader,
with no message, and finds the square open on 17 layers and closed on 4. It fails on release
1.2.1's obstructions (324 um2 of the square obstructed on LVTN, and on ten more layers).

The reset ports
---------------

The first whole sign-off of the new layout failed ``electrical`` on one item:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

Port buffering skips ``rst_n`` and ``hresetn`` because their loads include the dont_touch bypass
legs (RSZ-0085), and release 1.2.1 passed only because hold repair had put one buffer ahead of all
of ``rst_n``'s loads. Here hold repair buffered part of the net and left the compute bypass leg on
the port. The placement stage now frees the legs, puts a kept BUFx4 on each reset port, and marks
the legs dont_touch again, and the check passed.

The trial change
----------------

``make trial`` on R15's final database (in ``make ci``):

.. code-block:: text

   eco_patch: PASS 5 files patched, copy in build/pfe_trial/src
   118 passed
   metal_eco: PASS 9 pin edits, 1 spares, 9 nets rerouted, cells and every other net as in the base
   revision_eco: PASS ID reads built 50460014, moved 504600eb with every revision bit moved to its other tie
   eco_paths: PASS worst setup 2139.9 ps through u_ahb_regs._0031_ at ss, worst hold 23.0 ps through u_ahb_regs._0031_ at ff
   equivalence of the trial's final netlist with its patched RTL: proved (exit 0)

The trial inverts STATUS bit 1 with ``spare_12_inverter_1`` and moves ties 0 and 1 low and tie 2
high. The release's own netlist is not equivalent to the trial's patched RTL (first difference at
``hrdata[0]``), and the trial's netlist with the spare bypassed fails at ``hrdata[1]``.

DRC draws
---------

The base layers are new, so the drc check was drawn again on the release's layout, the sign-off
draw and seeds 1 to 10 each in a run of its own (``signoff run -j 3 signoff/pfe.toml --only drc
--seed N --out build/drc_seedN``, 14 to 30 minutes each, two or three side by side), tabled with
``runs/drc_windows.py``. The sign-off draw is that of the working build's whole run. The clean
run's draw checked the same 60 windows with the same marker counts.

.. code-block:: text

   seed	windows	new	markers	stock_markers	covered	share	listed_new	listed_covered
   0	60	60	0	73519	60	20.0%	0	0 of 9
   1	60	27	0	70830	87	29.0%	0	0 of 9
   2	60	22	0	73869	109	36.3%	1	1 of 9
   3	60	15	0	72814	124	41.3%	0	1 of 9
   4	60	6	0	69107	130	43.3%	0	1 of 9
   5	60	10	0	70548	140	46.7%	0	1 of 9
   6	60	2	0	70932	142	47.3%	0	1 of 9
   7	60	6	0	69875	148	49.3%	0	1 of 9
   8	60	7	0	66931	155	51.7%	0	1 of 9
   9	60	6	0	68270	161	53.7%	0	1 of 9
   10	60	4	0	72873	165	55.0%	0	1 of 9
   listed windows not checked: 0 2 20 21 22 40 41 42

Every draw found 0 markers outside the rules that stock blocks break too. The eleven draws checked
165 of the die's 300 windows of 10 um (55.0%), short of the 90% aimed at: the draws overlap
heavily, and the last five added 25 windows together, so further seeds would add little. The
listed windows are those along the square's edges, numbered row * 20 + column: 0, 1 and 2 along
its south part, 20, 21 and 22 across its top edge, and 40, 41 and 42 above it. Only window 1
(x 9.6 to 19.2 um, y 0 to 9.6 um, the square's east edge beside image bank 0's halo) was checked,
by seed 2. Windows 20 and 21, where release 1.2.1's stacks stood, and the other six were never
drawn.

Project checks and bad inputs
-----------------------------

``make test-back-checks`` passed on the clean run's build (384 s), as it had on the working build,
with every check failing on its bad input: the keep-out check on a shape 63 nm above the square, one in the east edge's band, a V3 cut
and a cell in the square; the grid stage on the rows left in; the router's rule check on the M5
obstruction raised into the stacks; the views read-back on eleven doctored views; the release
digest on a DEF with one spare moved; and the trial's six bad inputs.

CI
--

``.ci/run`` on a clean clone of commit d5d84d0 with an empty ``HOME`` passed in 618 s on a machine
busy with a sign-off run and three DRC draws, and reproduced the release's digest. ``make ci`` then
gained the router's rule check and the trial's bad inputs. ``.ci/run`` on a clean clone of commit
92476ac (this record's own commit but for this paragraph) with an empty ``HOME`` on an idle machine
passed in 706 s. Of that, the layout stages from synthesis to the final database printed 158 s,
the views 15 s and the trial's patch step, ECO stage and finishing 74 s; the rest went to the
model's tests, the RTL's sign-off with coverage and mutants, the two equivalence runs, the early
sign-off, the checks and the bad inputs, which print no times of their own.

Not checked
-----------

- DRC windows never drawn by the deck (above), the keep-out's windows among them. The band there
  is held by the keep-out check and the router's rule check, not by the deck.
- The trial's patched testbench is not part of any configuration or of ``make ci``. A single
  bench run of it outside make, with a scratch configuration, passed 16 of 16 items on the trial's
  RTL and failed on the release's.
- The RTL comparison of the sign-off rests on 20,000 random cycles for 628 of 32,161 compare
  points, as in R14.
- Survivors 13 and 101, ASAP7 LVS by metal only, SRAM estimates and glitch power, as in R14.
