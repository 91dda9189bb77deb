R10: clean rebuild of the gated design, sign-off and release
============================================================

Commit e5c3c37 was cloned into an empty folder and built with ``make signoff`` (23 December, 05:25
to 06:22 on four threads: 5 minutes from synthesis to the views, 50 minutes of sign-off). The
run rebuilt every stage, drew the layout picture, ran the project's own checks and then the whole
sign-off. ``make test-back-checks`` then saw every project check fail on its bad input, and
``signoff run signoff/pfe.toml --release`` was run on the same build folder.

This is the closing run of the clock gating work. The RTL changed after the freeze at fd2a9f9
because the review of the signed-off layout found the requirement of clock gating throughout
unmet (*Dapitan-PFE Design Review*, section Review of the signed-off layout, row C1).

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 13 (all): rtl/pfe_cdc_req.sv:38: u_ahb_regs.u_cdc.rst stuck at 0 ...
         note: survivor 95 (control): rtl/pfe_window.sv:109: bit 1 of 'next_slot + 4'd1' stuck at 0 ...
         note: survivor 101 (control): rtl/pfe_window.sv:257: the case match for 'IDLE: begin' inverted ...
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_point=48 bench_output_points=3346 synth_cells=34741 die_area_um2=27626
            core_area_um2=26906 cell_area_um2=6854.8 wire_length_um=2.7049e+05 power_mw=37.713
            period_ns=0.909 setup_slack_ns=0.079039 hold_slack_ns=0.006459 ...
   SIGNOFF PASS pfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   clock_report: PASS clk ss insertion 203 to 225 ps, spread 22; clk ff insertion 126 to 139 ps,
                 spread 13; hclk ss insertion 118 to 130 ps, spread 11; hclk ff insertion 74 to
                 82 ps, spread 7; 8796 of 10406 flops behind 466 clock gates (84.5%); ...
   vt_share: PASS SLVT 2633 of 40174 cells = 6.6% (limit 28%), LVT 37541, RVT 0
   keepout: PASS 18 x 18 um at the southwest corner holds no row, cell, pin or signal wire on M1 to M7
   scan_shift: PASS 16 chains of 359 to 670 flops, 10402 in all, 1024 bits shifted out as shifted in
   xprop: PASS 5 control outputs known in 4500 samples over 3000 ns after both resets
   views_check: PASS 354 ports alike in pfe.v, pfe.lef, 2 models and 2 SDC; SDC clean on pfe.v at
                ss, ff; models within 3.0 ps of the flat timing (largest -0.6 ps, AHB outputs setup at ss)
   test-back-checks: PASS every check failed on its bad input

The layout figures equal those of run R9, which built the same RTL, constraints and flow from a
working tree, so the flow repeats exactly from committed files. The worst setup path at SS runs
from a lane group's accumulator clear (``product_clear``) into an accumulator. The worst hold
path at FF runs from ``hwdata`` into a CSR register of the AHB subordinate.

Release
-------

``signoff run -j 4 signoff/pfe.toml --release`` ran on the same build folder from 06:22 to 07:18.
It judged every group again with nothing open and gave the same figures.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3308 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Loop report
-----------

Worst setup path at SS and hold path at FF into each loop register from each start class, with
cell and wire delay apart (ps). The accumulate's control class is the clear register of each lane
group, which drives the select pins of 192 accumulator bits. The depth test's control class is
the forwarding selects, and its data class the compare and settled-word registers.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Loop
     - Start class
     - Setup at SS (cell, wire)
     - Hold at FF (cell, wire)
     - Start of the setup path
   * - depth test
     - loop
     - +166.1 (682, 3)
     - +34.4 (48, 0)
     - ``u_binning.update_word[26]``
   * - depth test
     - control
     - +115.2 (732, 6)
     - +31.4 (53, 1)
     - ``u_binning.forward_recent``
   * - depth test
     - data
     - +154.1 (685, 7)
     - +16.4 (45, 0)
     - ``u_binning.compare_point[24]``
   * - accumulate
     - loop
     - +80.6 (775, 4)
     - +31.8 (51, 0)
     - ``acc[0]`` of lane 5, group 2
   * - accumulate
     - control
     - +76.8 (766, 9)
     - +28.1 (52, 1)
     - ``product_clear`` of group 2
   * - accumulate
     - data
     - +77.3 (779, 4)
     - +21.2 (45, 0)
     - ``product[0]`` of lane 5, group 2
   * - weight bus
     - data
     - +669.6 (148, 2)
     - +11.5 (38, 0)
     - ``u_weight_mem.weight_data[132]``

Before and after
----------------

R7 is the clean rebuild that signed off commit b1b76ff before the review. R10 has synthesis
clock gating on, the AHB gates in the RTL, the reset bounds to each domain's clock and the scan
stitch by clock gate.

.. list-table::
   :header-rows: 1

   * - Figure
     - R7 (b1b76ff)
     - R10 (e5c3c37)
   * - flops behind a clock gate
     - 2,592 of 10,403 (24.9%), 9 gates
     - 8,796 of 10,406 (84.5%), 466 gates and 9 on the SRAM macros
   * - synthesized cells
     - 42,001
     - 34,741
   * - cells in the final layout, without fill and taps
     - 47,782
     - 40,174
   * - cell area
     - 7,597 um2
     - 6,855 um2
   * - hold cells
     - 3,559
     - 3,275
   * - power on the workload at TT
     - 45.98 mW (20.21 mW in the macros)
     - 37.71 mW (20.37 mW in the macros, 4.18 mW in the clock network)
   * - setup at SS, hold at FF
     - +46.9 ps, +10.9 ps
     - +79.0 ps, +6.5 ps
   * - ``clk`` insertion at SS, spread
     - 200 to 210 ps, 10.7 ps
     - 203 to 225 ps, 21.6 ps
   * - SLVT share
     - 5.4%
     - 6.6%
   * - static IR drop, VDD and VSS
     - 1.21%, 1.20%
     - 1.24%, 1.22%
   * - wire
     - 286 mm
     - 270 mm

Power outside the macros fell from 25.8 to 17.3 mW, a third, because register groups that hold
no longer see the clock. The macros' share stayed at about 20 mW, since their gates were in place
before. Clock spread doubled: the tree builder balances the gated
branches with the free ones, and the gates add a stage whose delay varies with the load behind
each gate. The gated and free branches cover the same range (205 to 225 ps and 203 to 224 ps at
SS), so no gated branch is left early or late as a whole.

Notes that bound the verdict
----------------------------

- The RTL check rests on 20,000 random cycles for 628 of 32,161 compare points (products of the
  lane multipliers), which it could not prove.
- The DRC deck ran on 60 of the die's 300 windows. 73,081 markers lie in 18 rules that stock
  blocks break too, and are not judged.
- ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device
  was extracted. The SRAM macros are black boxes taken as their LEF pins.
- Power, IR drop and every timing figure through the SRAM macros rest on their typical-only
  views, so they are estimates. Glitch power is left out.
- Equivalence was compared with ``scan_en`` and ``test_mode`` at 0 only. Scan shift is covered by
  the project's own shift simulation.
- The crossing from ``rst_n`` through the OA222 of the compute reset synchronizer's scan bypass is
  listed with its reason and not verified (entered after run R9, see its record).
- Mutants 13, 95 and 101 survive and are argued, not proved (*Dapitan-PFE Verification*, section
  Mutants that survive).
