R9: the gated design recorded, and the reset crossing listed
=============================================================

The working tree of 23 December, with the RTL, constraints and flow later committed in 50c2a5f (the
reset bounds to each domain's clock, the scan stitch by clock gate, the AHB power-up fix) and an
earlier testbench (reset_both at seed 13, no second fabric reset in reset_fabric), was built with ``make`` up to the views and the project's checks, and
signed off with ``signoff run signoff/pfe.toml --record`` (33 minutes on four threads). Every
project check passed. The record took the new figures into ``runs/signoff.csv``.

.. code-block:: text

   FAIL  crossings    14 of 15 items passed
         fail unlisted/func: 671 crossings with no [[crossing]] entry: rst_n (asynchronous) to
              u_window.window_valid (clk)
   figures: synth_cells=34741 cell_area_um2=6854.8 wire_length_um=2.7049e+05 power_mw=37.713
            setup_slack_ns=0.079039 hold_slack_ns=0.006459
   SIGNOFF FAIL pfe (not signed off): 27 passed; failed: crossings

Once the reset bounds name the clock, ``rst_n`` counts as an asynchronous input, and the crossing
search found it at 671 flops of the compute domain. Synthesis builds the scan bypass of the
compute reset synchronizer as one OA222 cell with a consensus term,
(!test_mode | rst_n) & (test_mode | s) & (rst_n | s), where s is the last plain stage. With
``test_mode`` at 0 the output equals s whatever ``rst_n`` does, but case analysis cannot see that
the third term is redundant, so the structure still joins the port to the internal reset. The
fabric synchronizer was built without such a term and showed nothing. The sign-off configuration
now lists the crossing with this reason, as a scheme that is taken on its reason and not verified.
A crossings run on the same layout then passed (16 of 16).

Two attempts to remove the term were measured and left out. Keeping the synchronizer's borders in
synthesis gave the same cell. A library AOI22 instantiated for the bypass cut the path, but
synthesis then left about 80 more flops of counters and the window clear mask on the free clock.

Mutants: 13, 92, 95 and 101 survived. 92 is new with the power-up fix (the hold count's
``!bus_transfer`` inverted), and the reset_fabric run now catches it with a write held into a
second fabric reset. 95 and 101 are the earlier 94 and 100, renumbered by the new draw.
