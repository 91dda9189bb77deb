R11: latency cases for the pair after the gathered one
======================================================

Commit c7818d7 adds three cases to the window run, and the sign-off groups of the RTL and
testbench were run on it with ``make signoff-rtl`` (23 December, 4 minutes on four threads). The
RTL, constraints and layout are those of release 1.0 (commit e5c3c37, run R10), so no layout run
was needed.

Mutant 95 of the R10 draw survived every run. A miter of ``pfe_window`` against its mutated copy,
driven by the real point input and binning, failed at step 14: the mutant reads the wrong slot for
the pair after the one to gather, so a point for pair q + 1 still in binning no longer delays the
gather of pair q. A simulation of the whole block showed the first beat one to three cycles early.
The specification's gather latency rule already lets the gather start only later in that case, so
the three new cases test the rule, with the point for pair q + 1 one, two and three cycles ahead
of the closing point. Before the commit, the bench was run on a copy of the RTL with mutant 95
applied, and the window run failed on all three cases:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 43 s
         fail run/test=window: BENCH FAIL (3 errors), after: ERROR at 68266.836 ns: window segment 27:
              first beat of the pair (ring 2) 95 cycles after its closing point was binned, expected
              later than 95

On the original RTL:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 45 s
   PASS  coverage     3 of 3 items passed, 49 s
   PASS  mutants      2 of 2 items passed, 215 s
         note: survivor 13 (all): rtl/pfe_cdc_req.sv:38: u_ahb_regs.u_cdc.rst stuck at 0 ...
         note: survivor 101 (control): rtl/pfe_window.sv:257: the case match for 'IDLE: begin' inverted ...
   cover pair after pending ahead of the closing point (cases) 3

.. list-table::
   :header-rows: 1

   * - Figure
     - R10 (e5c3c37)
     - R11 (c7818d7)
   * - mutants caught, all modules
     - 29 of 30
     - 29 of 30
   * - mutants caught, control logic
     - 18 of 20
     - 19 of 20
   * - line and branch coverage
     - 99.8%, 98.7%
     - 99.8%, 98.7%
   * - simulation time of the twelve runs
     - 18.5 s
     - 26.9 s

Mutant 101 was proved equivalent at the ports of ``pfe_window`` by the same miter, under two
input rules proved on the modules that drive them (*Dapitan-PFE Verification*, section Mutants
that survive). Sign-off's report still lists it as a survivor. Mutant 13 stays argued.
