============================
Dapitan-PFE Verification
============================

The block is verified against a bit-exact reference model at transaction level.
The model (``model/pfe_model.py``) takes the accepted input transfers, the register writes and the flushes, and gives the expected output beats and counters.
Its output depends only on that sequence, not on the timing inside the block.
A pair is cleared only after its successor has been gathered, and a pair that held no pixel retires empty, so a neighbor that the window masks is always a pixel that was never written.
``model/gen_cases.py`` writes the inputs and expected streams of every run into ``tests/cases``, and the model's own arithmetic and window rules are tested by ``model/test_model.py``.

The testbench (``tb/pfe_tb.sv``) drives the point port, the feature port and an AHB-Lite manager with pipelined address and data phases.
The two clocks run at 909 ps and 2.5 ns with a phase that the seed moves.
Each run compares every output beat (data, TUSER and last) in order with the model and ends with ``BENCH PASS`` or ``BENCH FAIL``.


Runs
====

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Cases
   * - workload
     - Two full frames of 128 rings and 14 columns with dual returns and range-0 returns, input saturated and output always ready. Prints the sustained rate (``FIGURE cycles_per_point``).
   * - depth
     - Same-word points at distances of one to seven cycles, nearer, farther and tied second returns, the other half and other banks, a range-0 second return, four returns of one pixel in consecutive cycles, and a dense stream while gather and clear run.
   * - window
     - Window base at an odd column after reset, gaps of 31, 32, 33, 100 and 40,000 columns, wrap from 65535 to 0, points one to three columns late at every close, frame ends carried by range-0, masked and late points, an empty pair before a stalled gather, a jump that puts the next point just inside the late limit, and an empty tail pair followed at once by a frame end.
   * - frames
     - A lone point followed by idle, a restart at column 0 after a frame end, the same pixels in successive frames, one-point frames, and extreme weights and shifts.
   * - backpressure
     - ``m_axis_tready`` held low for 1,000 to 5,000 cycles, random, and one cycle in eight.
   * - weights
     - Back-to-back loads of all 64 words at a random clock phase with the enable written at once after, read-back, accesses refused while enabled, a lone part-7 write, and word accesses of other sizes.
   * - enable
     - Disable after a lone point and in mid-frame, then a reload of weights and shifts, and a disable followed at once by an enable.
   * - reset_compute
     - The initial clear with a point offered from the moment ``rst_n`` rises, resets after 10, 45 and 90 points, resets during a commit, a read-back and a counter read, and accesses while the compute domain is held in reset.
   * - reset_fabric
     - A fabric reset during a drain, which keeps the shifts and mask copied at enable, resets during a commit, a read-back and a counter read, and a write to CTRL in the first ``hclk`` cycle after ``hresetn`` rises.
   * - reset_both
     - Both resets at the minimum length of 25 ns in mid-traffic, and each reset alone and both together started at 24 offsets across a commit, a read-back and a counter read.
   * - csr
     - Reset values, field masks, reserved space, ERROR responses, ``hsel`` low, and the return mask with the counters.
   * - random
     - Ten random segments of shifts, masks, weights, ring order, input gaps and output backpressure, with STATUS and counter reads while points flow.

Every run also checks these rules at the ports:

- ``s_axis_tready`` and ``m_axis_tvalid`` are 0 from the fifth ``clk`` edge after ``rst_n`` falls until 256 cycles after it rises.
- ``s_axis_tready`` stays 0 for three cycles after a transfer with ``s_axis_tlast``.
- ``m_axis_*`` hold their values while ``m_axis_tready`` is 0.
- ``hreadyout`` is 1 and ``hresp`` 0 from the fifth ``hclk`` edge of a fabric reset, and whenever no transfer is in its data phase. Every ERROR response takes its two cycles.

Where the specification allows more than one outcome, the testbench accepts each of them.
A word whose commit meets a reset reads back unchanged or wholly new, and its neighbors are unchanged.
A read that meets a compute reset ends with ERROR or with the right data.
A point whose late or ahead class would depend on where the tail stands is not generated, because the tail can lag the first open pair by up to 15 pairs.


Results
=======

All figures are from the sign-off run of the RTL and testbench on commit e4f78aa (groups lock, design, bench, coverage and mutants).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Result
     - Limit
   * - runs passing
     - 12 of 12
     - 12
   * - sustained rate, workload run
     - 48.00 cycles a point over 3,346 points
     - 48
   * - line and branch coverage
     - passes
     - 90%
   * - mutants caught, drawn over all modules
     - 29 of 30
     - 26 of 30
   * - mutants caught, drawn in control logic
     - 17 of 20
     - 14 of 20

The twelve runs take 13.4 s together in the simulator that sign-off uses.


Mutants that survive
====================

Four mutants of the draw survive.
Three of them were examined by reasoning through the RTL, not by a proof, and change no port behaviour under any input that keeps the specification's rules.

- ``pfe_cdc_req``, the release flag loses its reset. Within a fabric reset of 25 ns or more the flag clears through the handshake before the internal reset ends. A shorter pulse only adds one wait state to the next crossing access.
- ``pfe_window``, one bit of the slot select of the pending-write test of the pair after the tail. The gather reads that pair no earlier than five cycles after it starts, and any write in flight lands within two.
- ``pfe_window``, the idle match of the gather target inverted. The value it loads early cannot change during a gather, so it is correct when it is read.

The fourth, in ``pfe_point_in`` (the in-window term of the head move), is not equivalent and is listed as open.
A point held for one to three cycles by a bank conflict then moves the head when its hold begins instead of when it is binned.
Output content, order and counters do not change, but a gather, and with an idle output the first beat of a pair, can come one to three cycles earlier.
Only a cycle-exact latency check would show it, and the specification sets no latency bound.


Checks of the layout
====================

The project's own scripts cover what the sign-off command does not measure.
Each one was seen to fail on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Check
     - What it holds
     - Bad input that it failed on
   * - ``checks/check_floorplan.py``
     - starting utilization, keep-out, pin edges, macro orientation and channels, the 16 scan chains and their domains, routing layers
     - six doctored DEF files (``tests/test_check_floorplan.py``)
   * - ``checks/scan_shift.py``
     - a pattern shifted through every chain of the final netlist comes out after the chain length
     - a netlist with one chain cut, and one with a scan enable pin tied to another input
   * - ``checks/xprop.py``
     - no control output is unknown after both resets in a four-state netlist simulation
     - a netlist with ``rst_n`` left open
   * - ``checks/loop_report.tcl``
     - setup at SS and hold at FF of the two one-cycle loops, with cell and wire delay apart
     - a missing database
   * - ``checks/clock_report.tcl``
     - skew and insertion delay of each clock
     - the placed database, which has no clock tree
   * - ``checks/vt_share.py``
     - SLVT share of cells against 28%
     - a limit of 1%
   * - ``checks/keepout.py``
     - no cell, pin or signal wire on M1 to M7 inside the southwest keep-out
     - a cell moved into the keep-out
