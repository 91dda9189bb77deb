R7: rebuild from a clean checkout and sign-off
==============================================

Commit b1b76ff, cloned into an empty folder and built with ``make signoff`` (23 December, 01:14
to 01:44, 29 minutes on four threads). The run rebuilt every stage from synthesis to GDS and the
hand-off views, drew the layout picture, ran the project's own checks and then the whole sign-off.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_point=48 synth_cells=42001 die_area_um2=27626 cell_area_um2=7596.6
            power_mw=45.982 period_ns=0.909 setup_slack_ns=0.04694 hold_slack_ns=0.010893
   SIGNOFF PASS pfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   loop_report: PASS depth_test setup 208.7 (cell 636, wire 6); depth_test hold 37.7 (cell 52, wire 0);
                accumulate setup 82.3 (cell 767, wire 2); accumulate hold 35.4 (cell 50, wire 0) ps
   clock_report: PASS clk ss insertion 200 to 210 ps, spread 10; clk ff insertion 122 to 130 ps, spread 8
   vt_share: PASS SLVT 2576 of 47782 cells = 5.4% (limit 28%)
   keepout: PASS 18 x 18 um at the southwest corner holds no row, cell, pin or signal wire on M1 to M7
   scan_shift: PASS 16 chains of 356 to 670 flops, 10399 in all, 1024 bits shifted out as shifted in
   xprop: PASS 5 control outputs known in 4500 samples over 3000 ns after both resets

Every figure equals R5, so the flow repeats exactly from committed files. The sign-off notes
that stand beside the passes are these, and they bound what the verdict covers:

- The RTL check rests on 20,000 random cycles for 511 of 32,152 compare points (products of the
  lane multipliers), which it could not prove.
- The DRC deck ran on 60 of the die's 300 windows, drawn by its seed. 71,150 markers lie in 17
  rules that stock blocks break too, and are not judged.
- ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device
  was extracted. The SRAM macros are black boxes taken as their LEF pins.
- The power of both SRAM macros is what their Liberty and the limits state, so power and IR drop
  are estimates. Activity comes from a simulation without cell delays, so glitch power is left
  out.
- Equivalence was compared with ``scan_en`` and ``test_mode`` at 0 only. Scan shift is covered by
  the project's own shift simulation.
- Four mutants survived (see *Dapitan-PFE Verification*).
