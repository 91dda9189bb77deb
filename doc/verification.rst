============================
Dapitan-PFE Verification
============================

The block is verified against a bit-exact reference model at transaction level.
The model (``model/pfe_model.py``) takes the accepted input transfers, the register writes and the flushes, and gives the expected output beats and counters.
Its output depends only on that sequence, not on the timing inside the block.
It also answers single transfers on the register map, with the engine taken as idle whenever it is disabled.
A pair is cleared only after its successor has been gathered, and a pair that held no pixel retires empty, so a neighbor that the window masks is always a pixel that was never written.
``model/gen_cases.py`` writes the inputs, the expected streams and the extra host transfers of every run into ``tests/cases``, and the model's own arithmetic, window rules and register map are tested by ``model/test_model.py``.

The testbench (``tb/pfe_tb.sv``) drives the point port, the feature port and an AHB-Lite manager with pipelined address and data phases.
The compute clock runs at the period that the sign-off gives every run as ``+period_ns``, the first clock of the configuration's design file: 909 ps for the 1.1 GHz grade and 833 ps for the 1.2 GHz grade.
``hclk`` runs at 2.5 ns at both grades with a phase that the seed moves, so the ratio of the clocks is about 2.75 at 1.1 GHz and 3.0 at 1.2 GHz.
With the bench's time precision of 1 ps the half periods of 454.5 and 416.5 ps become 455 and 417 ps, so ``clk`` runs at 910 ps and 834 ps, which the sign-off's bench and power checks accept.
Each run compares every output beat (data, TUSER and last) in order with the model and ends with ``BENCH PASS`` or ``BENCH FAIL``.

The sign-off configuration ``signoff/pfe.toml`` verifies the RTL in ``rtl/`` with ``tb/pfe_tb.sv``, the cases in ``tests/cases`` and the model in ``model/`` at the 1.1 GHz grade, with ``design.json``.
``signoff/pfe_1g2.toml`` verifies the same sources, bench, cases and model at the 1.2 GHz grade, with ``design_1g2.json``, which differs from ``design.json`` only in the compute clock (833 ps for period and target) and the constraints that it names.
``make ci`` runs the lock, design, bench, coverage and mutant checks of ``signoff/pfe.toml`` and the early sign-off of both configurations, and ``make signoff`` runs every check of both, side by side.
The testbench expects ID 0x5046_0014 and takes its case folder from ``+cases`` when a run gives one (``tests/cases`` otherwise), and every run stops with ``no case files`` when that folder is missing or holds no ``host.hex``.

The trial metal change in ``tests/cases/eco_trial_1_8`` has its own patched copy of the RTL, testbench and model in ``build/pfe_trial/src``, made by the patch step.
``make trial``, which ``make ci`` runs, runs the patched model's tests, runs the patched testbench on the patched RTL, and proves the trial's final netlist equal to the patched RTL.
The patched testbench runs in the target ``trial-bench`` (``flow/trial.mk``) with the project's simulator, outside the sign-off, since the trial is never shipped and belongs to no configuration.
It runs every run of the bench in ``design.json`` with the first clock's period added as the sign-off adds it, on the cases that the patch step regenerated, and passes only when each run exits 0 with ``BENCH PASS``.
``make test-trial``, also in ``make ci``, runs its csr run on the release's RTL and sees it fail, because the release's STATUS reads 1 when idle where the trial's reads 3.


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
     - Window base at an odd column after reset, gaps of 31, 32, 33, 100 and 40,000 columns, wrap from 65535 to 0, points one to three columns late at every close, frame ends carried by range-0, masked and late points, an empty pair before a stalled gather, a jump that puts the next point just inside the late limit, and an empty tail pair followed at once by a frame end. Eight closing points held zero to three cycles by a bank conflict, for a tail pair and for the pair after a gathered tail pair, and three with a point for the pair after binned one to three cycles ahead, with the gather latency checked (see `Gather latency`_).
   * - frames
     - A lone point followed by idle, a restart at column 0 after a frame end, the same pixels in successive frames, one-point frames, and extreme weights and shifts.
   * - backpressure
     - ``m_axis_tready`` held low for 1,000 to 5,000 cycles, random, and one cycle in eight.
   * - weights
     - Back-to-back loads of all 64 words at a random clock phase with the enable written at once after, read-back, accesses refused while enabled, a lone part-7 write, and word accesses of other sizes.
   * - enable
     - Disable after a lone point and in mid-frame, then a reload of weights and shifts, and a disable followed at once by an enable.
   * - reset_compute
     - A random start, a fabric reset alone and then a compute reset alone at 25 ns (see `Random start`_). The initial clear with a point offered from the moment ``rst_n`` rises, resets after 10, 45 and 90 points, resets during a commit, a read-back and a counter read, and accesses while the compute domain is held in reset.
   * - reset_fabric
     - A random start, a compute reset alone and then a fabric reset alone at 25 ns. A fabric reset during a drain, which keeps the shifts and mask copied at enable, resets during a commit, a read-back and a counter read, a write held from the first ``hclk`` cycle after ``hresetn`` rises into a second fabric reset, and a write to CTRL in the first ``hclk`` cycle after ``hresetn`` rises. Two unaligned CTRL writes (``haddr[1:0]`` of 10 and 01) and an unaligned ID read, each in the first ``hclk`` cycle after a fabric reset, held and then refused, with CTRL left at 0.
   * - reset_both
     - A random start and both resets together at 25 ns. Both resets at the minimum length of 25 ns in mid-traffic, and each reset alone and both together started at 24 offsets across a commit, a read-back and a counter read.
   * - csr
     - Reset values, field masks, reserved space, ERROR responses, ``hsel`` low, and the return mask with the counters. Unaligned reads and writes of CTRL, SHIFT, MASK, STATUS, two counters, ID, two unmapped words and weight parts 2 and 7, with ``haddr[1:0]`` of 01, 10 and 11 in turn, while the aligned transfer would be served. Aligned weight parts 0 to 6 followed by unaligned writes of all eight parts, after which the word must read unchanged, and then the aligned part 7, which must commit exactly the aligned parts. An unaligned write of 0 to CTRL while running. Three unaligned transfers of the case file ahead of each segment.
   * - random
     - Ten random segments of shifts, masks, weights, ring order, input gaps and output backpressure, with STATUS and counter reads while points flow. Three unaligned transfers of the case file ahead of each segment.

The unaligned transfers of the case files have random addresses over the register map and the weight window, random offsets, directions and data, and take their expected response from the model.
Every unaligned transfer of these two runs is checked by a read of its aligned word before and after it, and the two reads must agree.

Every run also checks these rules at the ports:

- ``s_axis_tready`` and ``m_axis_tvalid`` are 0 from the fifth ``clk`` edge after ``rst_n`` falls until 256 cycles after it rises.
- ``s_axis_tready`` stays 0 for three cycles after a transfer with ``s_axis_tlast``.
- ``m_axis_*`` hold their values while ``m_axis_tready`` is 0.
- ``hreadyout`` is 1 and ``hresp`` 0 from the fifth ``hclk`` edge of a fabric reset, and whenever no transfer is in its data phase. Every ERROR response takes its two cycles.

Where the specification allows more than one outcome, the testbench accepts each of them.
A word whose commit meets a reset reads back unchanged or wholly new, and its neighbors are unchanged.
A read that meets a compute reset ends with ERROR or with the right data.
A point whose late or ahead class would depend on where the tail stands is not generated, because the tail can lag the first open pair by up to 15 pairs.


Drain race
==========

The drain race (``+test=drain_race``, cases in ``tests/cases/drain_race``) runs outside the sign-off's twelve, twice, once with a write of CTRL.enable = 0 and once with a fabric reset clearing the enable (``+drain=write`` and ``+drain=reset``, listed in ``tests/drain_race.runs``).
Each enable closes pairs c and c + 2 and gathers pair c, holds the output, and then offers 32 points, either late points of pairs c to c + 3 or new pixels of the open pair c + 4, either every cycle or every other cycle with ``s_axis_tvalid`` held until each transfer.
The stream starts one ``clk`` cycle later in each of eight steps, with the write or the reset at a fixed ``hclk`` edge, so the enable falls at every ``clk`` offset of the stream.
Once ``s_axis_tready`` has stayed 0 for 64 cycles, the testbench counts the points taken and holds every beat to the model's segment for exactly that count, and ACCEPTED, MASKED, LATE and OUTPUT to that step.
``make test-drain-race`` (in ``make ci``) runs both on the RTL of ``pfe`` and of ``pfe_m128`` with the project's simulator, and on ``pfe``'s RTL with the point input's idle term as release 1.7 had it, where both runs must fail.
On release 1.7's RTL both runs failed with 112 errors each: at four of the eight steps of the every-other-cycle late points the late point left as an output of its own with LATE one short, and at four steps of the open pair a point left after its window with its neighbors missing.
Points offered every cycle never leave the port queue empty, so those runs cannot meet the fault and pass on both RTLs.
The one RUN cycle that follows an enable pulse shorter than LOAD has no case of its own.

Register copies
===============

``checks/proofs/csr_copy.sv`` and ``csr_copy.sby`` hold the fabric's registers (``pfe_ahb_regs`` with free bus, reset and status inputs that change at ``hclk`` edges) to the rule that SHIFT and MASK change only where CTRL.enable was 0 in both ``hclk`` cycles before, the margin that the compute side's copy needs (*Dapitan-PFE Specification*, section Clocks).
``make proof-csr-copy`` (in ``make ci``) proves it by PDR, reaches a cover in which a fabric reset clears the registers three cycles after the enable was high, and sees bounded model checking fail at step 5 on a copy whose registers are cleared at the reset's first edge, as in release 1.7.

Gather latency
==============

The specification fixes when the head moves and how long a gather and its first beat follow the point that closes the next pair (*Dapitan-PFE Specification*, section Gather latency).
The window run checks it cycle by cycle in eight cases, each a fresh frame whose pair q holds pixels and whose pair q + 1 is open.
After a quiet gap, a chain of points at column 2q + 4 puts zero to three points of the closing point's bank three cycles ahead of it, and the closing point at column 2q + 5 then closes pair q + 1.
Every point of a case has its own pixel, so every one writes.

The testbench takes each transfer's acceptance cycle and applies the rules of the specification: a point reaches cycle 0 no earlier than the cycle after its transfer and the cycle after the point ahead of it, and it waits while the point that reached cycle 0 three cycles earlier uses its bank.
It then expects the first beat of pair q in cycle 88 + 3 (r mod 8) + o of the closing point, with r and o taken from the expected stream of the model.
A head that moved while the closing point was held brings the beat one to three cycles early, which fails the run.
The run prints how many closing points were held for each length (two of each).

Three more cases follow, each with pair q after a gathered tail pair and no hold.
The chain point that reaches cycle 0 one, two or three cycles ahead of the closing point lies in a fresh pixel of pair q + 1 instead of column 2q + 4, and column 2q + 2 has bit 2 set, so that the slot of pair q + 1 has bit 1 set.
The specification then lets the gather start only later than in cycle 3, so the testbench expects the first beat later than cycle 88 + 3 (r mod 8) + o.
The cases were added for mutant 95 (`Mutants that survive`_), which starts such a gather in cycle 3, and the run fails on it in all three.


Random start
============

The three reset runs start with a random value in every flop of the design and every word of the SRAM models.
The simulator's runtime options ``+verilator+rand+reset+2 +verilator+seed+N`` in a run's plusargs do this, because the bench is built with random initial values allowed and the plusargs come after those that sign-off adds.
Registers printed at time 0 in a probe build with the bench's own build command differed between two seeds, for example the AHB transfer state, the address-phase capture, the window state and head, a bank word and a weight word.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Run
     - Seed
     - Order
   * - reset_compute
     - 11
     - ``hresetn`` low for 25 ns from time 0, then ``rst_n`` alone for 25 ns 100 to 300 ns later
   * - reset_fabric
     - 12
     - ``rst_n`` low for 25 ns from time 0, then ``hresetn`` alone for 25 ns 60 to 120 ns later
   * - reset_both
     - 209
     - both low for 25 ns from time 0

The ports fall 0.5 ps after time 0, before the first clock edge.
The simulator applies an asynchronous clear only on an edge of the port, so a port held low from time 0 would leave the first stages of the reset synchronizers at their random values until the first clock edge and could release the internal reset for a cycle, which a clear held low from power-up does not do.
Points wait at the port from the first ``clk`` cycle after the last compute reset, a counter read or CTRL, MASK and STATUS reads go out in the first ``hclk`` cycle after each reset that leaves both domains known, and the first segment then loads weights and runs against the model.
Until a domain's reset has first fallen, the checks of its ports are off, because the specification says nothing of a domain that has not been reset.

Seed 209 failed on the RTL of commit 63913fe and earlier, and is kept in.
It powered the AHB subordinate up holding a transfer with ``hreadyout`` at 0, and ``hready`` is ``hreadyout`` in the testbench, so the address-phase capture never reloaded.
``hreadyout`` then stayed 0 through the whole fabric reset, and after the reset the block answered a transfer that no manager issued.
In a sweep of 400 seeds of this run on that RTL, 3 failed so (209, 291 and 312), all with that start.
The subordinate now drops a hold that has lasted four cycles of the internal reset (*Dapitan-PFE Design Review*, row H3), and seeds 35, 84, 148 and 209, which give that start on the fixed RTL, pass.
Because a random start reaches the case only by chance, the reset_fabric run also holds a write of the first cycle after a fabric reset into a second fabric reset, which keeps the subordinate holding with ``hreadyout`` at 0 for as long as the reset lasts unless the hold is dropped.
A change of the RTL or of the testbench can move the start that a seed gives, so the seed is checked again after each change.


Results
=======

All figures are from run R20, the sign-off of release 1.8, whose twelve runs and their cases are release 1.3's and 1.4's, unchanged and equal to the lock, with the ID expected as 0x5046_0014.
Release 1.8's RTL adds the delayed clear of SHIFT and MASK and the gating of the macros' enables, so the line and branch counts grew by two lines (1,013 of 1,015 lines and 475 of 480 branches, against 1,011 of 1,013 and 475 of 480 in R17), while the sustained rate, the gather latency, every output beat and the mutant figures of ``pfe`` stayed those of release 1.5, at 910 ps for the 1.1 GHz grade and at 834 ps for the 1.2 GHz grade.
``pfe_m128``'s own RTL gives 1,017 of 1,019 lines and 479 of 484 branches.
Runs R15 to R17 gave the figures of releases 1.3 to 1.5.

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
   * - line coverage
     - 99.8% (1,013 of 1,015)
     - 90%
   * - branch coverage
     - 99.0% (475 of 480)
     - 90%
   * - mutants caught, drawn over all modules
     - 29 of 30
     - 26 of 30
   * - mutants caught, drawn in control logic
     - 19 of 20
     - 14 of 20

The two lines left uncovered are the default arm of the AHB subordinate's state decode, which no reachable state takes.
The five branches left uncovered (runs R15 to R17 and R20, as in R12 to R14) are that arm, the remote-error arm of the two crossing completions and two else arms of the window's clear state. The scan bypass of the reset synchronizers, uncovered before because ``test_mode`` is 0 in every run, is now built from kit cells and no longer counts as a branch.

Mutants that survive
====================

Three mutants of the draw survived in run R10, 13 of the draw over all modules and 95 and 101 of the draw in control logic (numbers as in the sign-off report).
Since then 95 is caught, 101 is proved equivalent at the ports of ``pfe_window``, and 13 stays argued.
Two others need the newest cases of R10.
Mutant 109 in ``pfe_point_in`` (the in-window term of the head move stuck so that a held point counts as ahead), which survived earlier draws, is caught by the window run, whose gather latency check sees its first beats one to three cycles early.
Mutant 92 in ``pfe_ahb_regs`` (the transfer term of the power-up hold count inverted) is caught by the reset_fabric run, whose write held into a second fabric reset keeps ``hreadyout`` at 0 unless the hold is dropped.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - Mutant
     - Change
     - Result
   * - 13
     - ``pfe_cdc_req`` line 38, the release flag loses its reset and follows its other logic while the fabric domain is in reset
     - Argued. Within a fabric reset of 25 ns or more the flag clears through the handshake before the internal reset ends, and a bounded property checks that step. A shorter pulse only adds one wait state to the next crossing access.
   * - 95
     - ``pfe_window`` line 109, bit 1 of the slot select of ``after_pending`` (the pair after the one to gather) stuck at 0
     - Not equivalent, caught since run R11. When a point for pair q + 1 is in binning and the slot of that pair has bit 1 set, the mutant starts the gather of pair q up to three cycles early. Features and their order do not change, so only the gather latency check sees it.
   * - 101
     - ``pfe_window`` line 257, the IDLE match inverted in the logic of ``gather_target``, which then loads in every other state
     - Proved equivalent at the ports of ``pfe_window`` under two input rules, each proved on the module that drives the input.

In release 1.8's draw (run R20) the two survivors of ``pfe`` and ``pfe_compact`` are numbered 14 and 102, and those of ``pfe_m128`` 13 and 102; they are the changes listed above as 13 and 101, on the same lines of ``rtl/pfe_cdc_req.sv`` and ``rtl/pfe_window.sv``, which release 1.8 did not change.
``pfe_m128``'s draw also leaves survivor 19, lane group 2's pipeline clock gate (``u_pipe_gate`` of ``pfe_lane_group``) with its enable held at 1, so that the group's weight, input, product and accumulator registers load in every cycle.
``pfe_m128``'s draw catches 28 of 30 over all modules and 19 of 20 in control logic.
Survivor 19 is proved to change no output of the lane group (``checks/proofs/lane_gate_miter.sv`` and ``lane_gate_miter.sby``, ``make proof-lane-gate``).
The miter drives the original ``pfe_lane_group`` and one whose pipe gate enable the proof script ties to 1 from one ``pfe_mac_ctrl``, with free controller inputs, a free weight bus and free resets, from one power-up state, and asserts that ``hold`` is equal in every cycle.
It holds by k-induction with proved helper assertions and a product rule that is proved on two lanes of its own (the induction closes in 2 steps, 6 s), by k-induction without the rule under another solver (312 s), by PDR with the helpers (101 s), and bounded over 108 cycles, two whole points (1,165 s); PDR without helpers gave no answer in 1,200 s.
Three covers show ``hold`` loaded with a non-zero value in both and the mutant's stale loads, and an unsigned multiplier against the rule, a lane that ignores its clear, and steps held back from both groups make it fail.
The step from the lane group's ``hold`` to the block's outputs, through the requantizer that every group feeds alike, is reasoning, and the proof runs on the RTL with the clock gate's latch model, not on the sign-off's mutated netlist.

The survivors are listed as edits of the RTL in ``checks/proofs/mutants_argued.txt``, and ``checks/proofs/mutate.py`` applies one of them to a copy of ``rtl/``.
The edits were written from the sign-off report's description of each change and read against its mutated netlist, not compared with it formally.

Each survivor of R10 was given to the equivalence checker as the whole block, original against mutant, both synthesized by the project's synthesis script, with both resets held low for 12 cycles of each clock, ``scan_en`` and ``test_mode`` at 0 and the two clocks free (``tools/README.rst`` gives the command).
Every attempt ended without an answer (exit code 2), with no trace found in which the outputs part.
The checker's search for a relation between the two netlists stops after about 1,100 s whatever the budget, so the 3,000 s runs were no stronger than the 1,200 s ones.
The set-up was seen to work on controls: the original against itself is proved in 3 s, and mutant 93 of the draw, which the testbench catches, is found to differ at ``hreadyout`` in 15 s.
Mutant 97, which the testbench also catches and which inverts an IDLE match in ``pfe_window`` much like 101, ended without an answer too, so an open result says nothing about a mutant in the window, whose effects follow hundreds of cycles after reset.
Mutant 95, with no answer here, turned out not to be equivalent.
For 13 an answer of equivalence cannot be expected, because the checker leaves the resets free after the start and the mutant does differ after a fabric reset shorter than 25 ns.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Mutant
     - Budget, wall time
     - Result
   * - 13
     - 1,200 s, 991 s
     - no answer
   * - 95
     - 1,200 s, 1,085 s, then 3,000 s, 1,114 s
     - no answer
   * - 101
     - 1,200 s, 985 s, then 3,000 s, 1,074 s
     - no answer

For 13 the step of the argument that needs the reset length is checked by a bounded property (``checks/proofs/cdc_release.sby`` and ``cdc_release.sv``) on the two reset synchronizers and the two halves of the handshake.
Every flop starts free, one step is a tenth of a ``clk`` period, ``hclk`` takes 27 or 28 steps a cycle at any phase, and the request, completion, enable and ``rst_n`` are free.
The property says that when the fabric's internal reset ends after an ``hresetn`` pulse of at least 25 ns (275 steps), the release flag is 0.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Task
     - Run
     - Result on mutant 13
   * - pulse_25ns
     - the property over 480 steps, pulses of 25 ns or more
     - holds (291 s)
   * - pulse_2p7ns
     - the same with pulses of 2.7 ns (29 steps) allowed
     - fails at step 111, the flag set by a completion during the reset and still 1 when it ends
   * - reach_25ns
     - a cover of the end of a fabric reset after a 25 ns pulse
     - reached at step 357, so the first task is not vacuous

On the original RTL both pulse tasks hold.
The three tasks were run again on the reset synchronizer of release 1.1, whose bypass leg is built from kit cells (``checks/proofs/reset_cells.sv`` models them), with the same results (the first in 365 s).
The property is bounded, its synchronizers sample exact values, and pulse lengths are rounded down to whole steps.
That the flag's value during reset reaches no output is still reasoning.
The tasks run from the project's root with ``MUTANT_RTL`` naming the mutated copy, for example::

    python3 checks/proofs/mutate.py --number 13 --out /var/cache/proofs/mutant13
    MUTANT_RTL=/var/cache/proofs/mutant13/rtl sby -f --prefix /var/cache/proofs/run checks/proofs/cdc_release.sby pulse_25ns


For 95 and 101 a miter (``checks/proofs/window_miter.sv`` and ``window_miter.sby``) instantiates the original ``pfe_window`` and the mutated copy, drives both with the same inputs and asserts at every cycle that all their outputs are equal.
Every flop starts with the same value in both copies, since one chip has one power-up state, and the reset is asserted in the first cycle and free afterwards.
The mutated copies come from ``checks/proofs/mutate.py``, in a folder that ``MUTANTS`` names, and a library map keeps the two copies apart under one module name.
With every input free, the miter fails on both mutants, and the traces show what set of inputs each one needs.

- For 101, the gather must report ``gather_done`` in the first cycle of a gather, and a new window base must arrive while the window is valid. Neither can happen, and two rules say so: ``pfe_point_in`` raises ``base_event`` only when neither the window nor a base is pending, and ``pfe_gather`` raises ``gather_done`` only after a ``gather_start`` of an earlier cycle. Each rule is proved as an assertion on its own module with every input free (tasks point_in_rule and gather_rule), and the miter takes them as assumptions. Under them the miter holds with no bound on time.
- For 95, the chip can reach the case. Driven by the real ``pfe_point_in`` and ``pfe_binning``, the miter fails at step 14 with a point for pair q + 1 still in binning when the tail gather ends. Only the gather's length in that trace, one cycle, is not one that the chip gives, because the gather stays free there. A simulation of the whole block with a point for pair q + 1 one, two or three cycles ahead of the closing point showed the first beat one, two or three cycles early on the mutant, and the three latency cases of the window run were written from it.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 46

   * - Task
     - Engine
     - Wall time
     - Result
   * - identity_prove
     - PDR
     - 2,329 s
     - holds, the original against itself, inputs free
   * - control_bmc
     - BMC
     - 10 s
     - fails at step 1 on the IDLE match at line 298 inverted, which the testbench catches
   * - m101_rules_prove
     - PDR
     - 2,724 s
     - holds, with the two rules
   * - m101_rules_induct, m101_hints_pdr
     - k-induction (k = 2), PDR
     - 26 s, 34 s
     - hold, with the two rules and helper assertions that every other register matches, which are proved and not assumed
   * - point_in_rule, gather_rule
     - k-induction, PDR
     - 1 s, 8 s
     - hold
   * - m95_front_warm
     - BMC
     - 72 s
     - fails at step 14, with the real point input and binning
   * - m101_free_warm, m95_free_warm
     - BMC
     - 36 s, 17 s
     - fail at steps 7 and 5, with every input free

Release 1.5 changed ``pfe_binning`` and ``pfe_gather``, which the two rule tasks and the front tasks read; ``pfe_window`` and ``pfe_point_in`` are release 1.4's.
The sign-off's draw on release 1.5's RTL has the same two survivors, 13 and 101, at the same lines.
On that RTL gather_rule (5 s), point_in_rule (under 1 s), m101_rules_induct (12 s) and m101_hints_pdr (23 s) were run again and hold, and control_bmc fails at step 1 as before (``MUTANTS`` made by ``checks/proofs/mutate.py``).
identity_prove, m101_rules_prove and the bounded tasks were not run again: the first two elaborate only ``pfe_window`` and the miter, both unchanged, and mutant 95, the subject of the front tasks, is caught by the bench.

The warm tasks start from the state that the initial clear of 257 cycles leaves, written by hand, because bounded runs from reset took 45 to 70 minutes to pass the clear.
Those runs from reset (m95_free_bmc, m101_free_bmc, m95_rules_bmc, m101_rules_bmc, m95_front_bmc) were stopped or timed out without a trace and count as no answer.
The lists of registers that start equal and that the helper assertions compare are kept by hand, so a new register in ``pfe_window`` would start unequal and make the miter fail, not pass.
The proof of 101 covers ``pfe_window`` alone, so it holds for the block only as far as the two rules and the module's ports describe its neighbours.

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
     - the outline (release 1.5's frozen one, also ``pfe_m128``'s, or for ``pfe_compact`` a core at its target utilization within one site column or row and at 4:3 within half a row), starting utilization, keep-out, pin edges, macro orientation and channels, for ``pfe_m128`` both halves of each bank stacked 2.16 um apart with one orientation, the 16 scan chains and their domains, routing layers
     - eight doctored DEF files, run on the three variants, and for ``pfe_m128`` a half lifted off its stack (``tests/test_check_floorplan.py``)
   * - ``checks/scan_shift.py``
     - a pattern shifted through every chain of the final netlist comes out after the chain length, and the chip enable and write enable of every SRAM macro, found in the netlist by cell, are 0 at every shift edge (18 pins of 9 macros, 34 of 17 in ``pfe_m128``)
     - a netlist with one chain cut, one with a scan enable pin tied to another input, and four doctored netlists: the weight macro's chip enable and one bank's taken ahead of their scan gating, a macro of an unknown cell, and no macro (``tests/test_scan_shift.py``, in ``make test-back-checks``); release 1.7's netlist of ``pfe`` fails on all 18 pins
   * - ``checks/xprop.py``
     - no control output is unknown after both resets in a four-state netlist simulation, run at each grade's compute clock (``--period-ps 909`` and ``--period-ps 833``, both in ``make signoff``'s back-checks)
     - a netlist with ``rst_n`` left open
   * - ``checks/loop_report.tcl``
     - setup at SS and hold at FF into the two one-cycle loops and the weight bus (from the weight macro's clock pin to the lane groups since release 1.5), from each start class (the loop register, its clear or control, its data), with cell and wire delay apart, at each grade (``SDC_GRADE`` 1g1 and 1g2, ``build/pfe/loop_report_1g1.txt`` and ``loop_report_1g2.txt``; 1g1 alone for the derivatives), and for ``pfe_m128`` the bank read path from each half's clock pin through the read select to ``compare_word`` and to the gather registers
     - a missing database, and a start pattern that matches no register
   * - ``checks/clock_report.tcl``
     - skew and insertion delay of each clock, for gated and free branches apart (at the flow's grade, since the tree is one for both), and the flops behind a clock gate by unit, with every free flop named in ``checks/free_clock_registers.txt``
     - the placed database, which has no clock tree, and the final database with one clock gate bypassed (``tests/bypass_clock_gate.tcl``)
   * - ``checks/vt_share.py``
     - SLVT share of cells against 28%
     - a limit of 1%
   * - ``checks/keepout.py``
     - no cell in the southwest keep-out, and no shape on M1 to M7 or V1 to V6 in it or in its clearance band (31 nm on M1 to M3, 72 nm on M4 to M7, read from the technology LEF) in the final GDS, and no row, component or pin in it in the final DEF
     - an M5 shape 63 nm above the top edge, an M2 shape in the band of the east edge, a V3 cut and a cell in the square (``tests/test_keepout.py``)
   * - grid stage (``flow/pdn.tcl``)
     - no grid shape on M1 to M7 or their cuts in the keep-out or its band
     - the floorplan run with the stacks' pads left out of the row cut, which keeps the row above the square (18 shapes)
   * - ``checks/router_drc.tcl``
     - the router's rule check over the whole final DEF finds nothing, the violations that routing leaves uncounted included
     - the final DEF with the M5 keep-out obstruction raised to 18.3 um, into the grid's stacks
   * - ``checks/revision_eco.py``
     - ID read from the final netlist gives 0x50460014 as built and 0x504600EB with every revision bit's net moved to its other tie, in a four-state simulation of one AHB read, and the trial's netlist gives 0x50460015
     - a claim of revision 0x12 for the final netlist, a netlist with one revision tie removed, and a claim of 0x14 for the trial's netlist
   * - release digests (``flow/back.mk``, ``flow/compact.mk``, ``make synth-digest``)
     - the rebuilt synthesized netlist, final DEF and netlist of ``pfe`` match ``flow/release_1_8.sha256`` (the synthesized netlist first in ``make ci``), the compact derivative's input netlist and final DEF and netlist match ``flow/compact_1_8.sha256``, and ``pfe_m128``'s synthesized netlist, final DEF and netlist match ``flow/m128_1_8.sha256``
     - a final DEF with one spare moved
   * - patch step (``flow/eco_patch.py``)
     - each source patch of a metal change applies exactly (no fuzz, offset or reject) to a fresh copy of the release's sources
     - the trial's patch with its outer context line changed
   * - ``flow/metal_eco.py``
     - every spare of the edit list is free and of its kind, the base's ties read the list's base revision and the moves its new one, and the result equals the base line for line outside the changed nets
     - a list asking for a spare kind that the layout lacks, and tie moves that give another revision
   * - ``checks/eco_paths.tcl``
     - worst setup at SS and hold at FF through each net that a metal change routed, none negative
     - a patch net that is not in the final netlist
   * - trial equivalence (``make trial-equiv``)
     - the trial's final netlist equals its synthesized patched RTL
     - the trial's netlist with the spare bypassed
   * - trial bench (``make trial-bench``)
     - every run of the patched testbench passes on the trial's patched RTL, on the regenerated cases
     - the patched bench's csr run on the release's RTL, which fails on STATUS read when idle (1 where 3 is expected)
   * - ``checks/views_check.py``
     - every port alike in the LEF, both timing models and the four SDC files (both modes at both grades), the LEF read back by OpenROAD's reader with the stock technology LEF without a message about a layer and with its obstructions open exactly in the square below M8, each SDC clean on the final netlist at SS and FF, and each model within 3 ps of the flat routed timing under the functional constraints of each grade (*Dapitan-PFE Integration Notes*, section Checks of the views)
     - eleven doctored copies of the views (``tests/test_views_check.py``), four of them in the LEF's obstructions
   * - ``checks/lef_pins.py``
     - the hand-off LEF's SIZE, pin shapes and obstructions equal release 1.3's, kept in ``checks/release_1_3_lef_pins.txt``, so either release fits the SoC's floorplan; a copy with other whitespace and number formats and the shapes in another order passes. ``pfe_m128.lef`` is held to the same reference under its own name (``--name``), with each rail's full-height M9 straps compared and the grid's short pieces only counted
     - a pin moved, a pin missing, an extra pin, the SIZE one row taller, an obstruction lowered by 0.5 um, a LEF without its MACRO, SIZE or OBS, a line it cannot parse in a pin and in the obstructions, a LEF cut short, a full-height VDD strap removed, and a missing LEF or reference (``tests/test_lef_pins.py``, in ``make ci`` and for each LEF in ``make test-back-checks``)
   * - ``checks/handoff_check.py``
     - each derivative's renamed hand-off views (``pfe_compact``, ``pfe_m128``) equal the signed-off views of module ``pfe`` but for the name: each text view (netlist, LEF, both Liberty files, SPEF, both SDC files) byte for byte with the new name mapped back, declaring the new name and not ``pfe``; the GDS with no cell named ``pfe``, one top named ``pfe_compact``, the same other cells, an empty XOR of the tops on every layer and the same labels cell by cell; every LEF pin shape with its GDS pin shape and label, and no GDS pin or label that the LEF lacks
     - eleven doctored copies: the LEF's MACRO left as ``pfe``, a LEF pin moved, the Liberty cell left as ``pfe``, a netlist instance changed, a SPEF capacitance changed, an SDC line dropped, the GDS top still named ``pfe``, an extra GDS cell named ``pfe``, a GDS shape added, a GDS label moved off its pin, a view missing (``tests/test_handoff_check.py``, for both derivatives in ``make test-back-checks``)
   * - ``checks/power_breakdown.py``
     - the sign-off's per-instance power of each configuration by unit and class, with its SRAM figures added, summing to power_mw within 1%, and the SRAM models split into leakage, clock pin, input pins and switching by ``checks/sram_power.tcl`` (a second timing session with the clock pin's energy alone, whose first pass must equal the run's table), within 0.5% of the table for each memory (``make power-breakdown``, in ``make signoff``)
     - a line short of a column, a word for a number, a total that is not the sum of its parts, a changed header, the requantizer's lines removed, no instance, the weight macro removed, no table, no power_mw, the 1.1 GHz run read with the 1.2 GHz figures, a split 2% off the table and a split with a word for a number (``tests/test_power_breakdown.py``, in ``make test-back-checks``)
   * - ``tests/test_bank_split.py``
     - ``pfe_m128``'s bank array, in RTL and on its own synthesized netlist, reads back every word of both halves of every bank, alternating halves on back-to-back accesses, right after a write to the other half, and holds its data on idle cycles, against the testbench's reference
     - the read select inverted and the read select not registered, each caught by data mismatches (``make test-bank-split``, in ``make ci``)
   * - ``pfe_m128``'s constraints
     - both memories are derated by their own cell names, and a name that matches no library cell stops the constraints
     - a copy that names ``fakeram7_128x46`` (``make VARIANT=pfe_m128 test-sram-derate``, in ``make test-back-checks``)

The spare flops (``spare_*``) have their clock pins on a tie cell until an ECO wires them.
The clock report leaves them out of its counts, and the views check accepts the timer's warning on unclocked register pins only when every pin it names belongs to a spare.
The other checks read the spares like any other cell.
