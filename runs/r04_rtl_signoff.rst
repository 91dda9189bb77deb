R4: sign-off of the RTL and its testbench
=========================================

Commit 99e7c20, sign-off groups lock, design, bench, coverage and mutants.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 20 s
   PASS  bench        16 of 16 items passed, 32 s
   PASS  coverage     3 of 3 items passed, 35 s
   PASS  mutants      2 of 2 items passed, 161 s
   figures: bench_cycles_per_point=48 bench_output_points=3346

The workload run measured 48.00 cycles per point over 3,346 output points, which meets the goal
of 48. Seven mutants survived, five of them in control logic: in the port queue's hold
(``pfe_point_in``), the release of the crossing's request side (``pfe_cdc_req``), one bit of the
window head, the pending-write test of the pair after the tail, the tail's pending flag and the
gather state (``pfe_window``), and the in-window test of the port (``pfe_point_in``). Each one gets
a better test.

An earlier run, on commit de83219 with the testbench of that time, failed eight of its twelve
runs. Four faults of the testbench were found and fixed after it: a segment's points were offered
before its configuration was written, an ERROR answer to a transfer still queued at a fabric reset
was judged a failure, the reset sweep could address weight words above 63, and outputs were judged
before the first reset had acted. The depth run's mismatch (a pixel of ring 20 where ring 19 was
expected) matches a forwarding fault, one ring's pixel merged into another ring's word of the same
bank, that was seen against an early revision of the binning unit. It did not recur in any later
run.
