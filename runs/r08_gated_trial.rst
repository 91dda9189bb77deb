R8: first full pass with clock gating throughout
================================================

The working tree of 23 December, holding what commits 521bbe0 to c30d9bf later took in (synthesis
clock gating, the AHB gates in the RTL, the outline held in the flow, the new checks) but with the
reset bounds narrowed to the synchronizer clears, was built with ``make signoff`` in the main
build folder (33 minutes on four threads). It found one fault of the constraints, and the hold
cells doubled.

.. code-block:: text

   FAIL  constrained  18 of 19 items passed
         fail port_hold: 1 ports are timed against a clock for setup, with hold cut (give an
              asynchronous one a set_max_delay): rst_n
   FAIL  exceptions   2 of 3 items passed
         fail paths: 8 of 24 exceptions match no path in any mode
   FAIL  sdc          22 of 23 items passed
         fail input_delay/func: rst_n: [0, 0] ns against the mean clock arrival at SS
   FAIL  record       12 of 17 items passed
   SIGNOFF FAIL pfe (not signed off): 25 passed; failed: sdc, constrained, exceptions, record

Constraints. The reset bounds had been narrowed to the clear flops of the reset synchronizers,
because a bound from the port alone kept synthesis from gating any register with a synchronous
reset. The layout showed why sign-off refused that: synthesis merges the scan bypass of
``rst_n`` into some clock gate enables, so the port reaches them on paths that ``test_mode`` at 0
makes false but that case analysis cannot remove. Those paths were timed against ``clk`` with
their hold cut. The bounds now run from each port to the clock of its domain. That covers the
clears and the merged enables, leaves synthesis free to gate, and gives the same netlist. A
partial run on the rebuilt layout (groups sdc, constrained, exceptions and slack) passed.

Hold cells. The tree and route stages placed 7,629 hold cells, against 3,559 in R5. Five in six
sat on scan inputs: the chains were ordered by place alone, so most hops joined flops behind
different clock gates, whose arrivals differ by up to 24 ps. A tighter skew bound in the tree
(15 ps in place of 40) made it worse, 8,844 cells. The scan stitch now keeps the flops of one
gate together in each half strip, groups in the order of their mean height, and the hold cells
fell to 4,178 with setup 19 ps better at the flow's own timing.

.. list-table::
   :header-rows: 1

   * - Figure
     - R7 (ad395d7)
     - R8
   * - flops behind a clock gate
     - 2,592 of 10,403 (24.9%), 9 gates
     - 8,796 of 10,403 (84.6%), 466 gates
   * - synthesized cells
     - 42,001
     - 34,675
   * - cell area
     - 7,597 um2
     - 7,147 um2
   * - hold cells
     - 3,559
     - 7,629
   * - power on the workload at TT
     - 45.98 mW
     - 37.50 mW
   * - setup at SS, hold at FF
     - +46.9 ps, +10.9 ps
     - +41.0 ps, +8.0 ps
   * - ``clk`` insertion at SS
     - 200 to 210 ps
     - 187 to 211 ps
   * - wire
     - 286 mm
     - 266 mm

Every other check passed, the project's own checks too, with the views check failing only
because its model side could not resolve the narrowed bounds. Mutants 13, 94 and 100 survived;
the point input mutant is caught by the testbench's new latency check.
