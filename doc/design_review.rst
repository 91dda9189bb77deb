=========================
Dapitan-PFE Design Review
=========================

The plan was reviewed before any design work by readers who had no part in it and were given only the requirements and the plan.
They worked concrete cases through it step by step, recomputed its budgets, and reported only faults they could show with a failing case.
The revised plan was reviewed again in the same way.
Each row below gives the failing case in the terms of *Dapitan-PFE Specification* and *Dapitan-PFE Interface*, the fix or the reason for none, and the testbench run or flow run that covers it.
Testbench runs are named as the testbench names them, and every one of them passes. A run that has not been made yet is marked as planned.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 34 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - The pixel at ring 40, column 1000 holds a 10 m return, and the second return of the same pulse arrives with range 0. It compares smaller and replaces the pixel. A cleared half (range 0) would also beat any first point, so no pixel could become valid.
     - serious
     - Points with range 0 are dropped at the port and counted. The depth test compares {valid, range}, an invalid stored half always loses, and equal ranges keep the stored pixel.
     - depth
   * - S2
     - The last point before a pause ends pass 1 at step 23. The accumulators were copied only at the next pass's clear, so channels 32 to 63 are not sent, a disable does not reach idle, and all later weight accesses get ERROR.
     - serious
     - The accumulators are copied to the holding register in the cycle after step 23 of every pass.
     - enable, weights
   * - S3
     - In a load without wait states, the part-7 write of word 5 raises the request at ``hclk`` edge E. The compute domain samples the staging register 1.8 to 3.6 ns later, after the first write of word 6 has changed it at E + 2.5 ns.
     - serious
     - The part-7 write holds ``hreadyout`` at 0 until the handshake is back to idle.
     - weights
   * - S4
     - After a reset the tail is 0 and the first point has column 1500. It waits for a pair to retire, but no pair can close because the head moves only on accepted points, so the port hangs. Gaps of 32 columns or more and frames that restart elsewhere hang the same way, and a 12-bit column made late and ahead ambiguous.
     - serious
     - An empty window takes its tail from the first binned point, and a point ahead moves the head. Pairs that held no pixel retire without gather or clear. Distances are taken modulo 65536 on a 16-bit column and split at 32 and 32768. A frame end or a disable flushes and clears every pair.
     - window, frames
   * - S5
     - Pair (100, 101) closes at head 103 and its gather starts while pair (102, 103) is still open. A point for column 102 that arrives after the first point of column 103 is accepted, and whether the pixels of column 101 see it depends on gather's progress. A late point for a pair already gathered also passed a late test based on the tail, and its write could land after the clear.
     - serious
     - Gather of pair q starts only once pair q + 1 is closed and its writes have landed. A point for a closed pair is late.
     - window
   * - S6
     - The 256 ``rd_out`` pins of the weight macro occupy 12.3 um of its 46.8 um edge at a 0.048 um pitch, while the lane array needs about 80 um of height east of the macro. The lanes cannot sit level with their weight bytes.
     - serious
     - The 256 capture flops sit at the ``rd_out`` span. The lanes form four groups of eight stacked over about 80 um and centered on it, each group with its own weight and input register stage.
     - placed timing run R2, routed run R5
   * - S7
     - The cell ceiling of 96,000, with the sign-off size check at 1.5 times that, allows 144,000 cells against an estimate of about 48,000.
     - serious
     - No change. The count is an estimate, and the ceiling is twice it because synthesis settings alone move a count by half. The trial synthesis count is reported per unit against the plan, and a count above 72,000 is examined for waste before any planned size moves.
     - first synthesis (42,010 cells)
   * - L1
     - The depth test forwarded only from writes in flight at the compare, and missed writes that land after the point's own bank read.
     - lesser
     - Forwarding covers every write that lands after the point's bank read, compared on the 11-bit {bank, word} address.
     - depth
   * - L2
     - A point accepted in the first cycle after a compute reset could be zeroed by the initial clear.
     - lesser
     - The point input stays closed until the initial clear has ended.
     - reset_compute
   * - L3
     - A reset shorter than the round trip through the other domain's synchronizers leaves that domain's half of the handshake busy after release.
     - lesser
     - The minimum reset length covers the round trip, and each side starts a new handshake only once it sees the peer's half idle.
     - reset_compute, reset_fabric, reset_both
   * - L4
     - A point held for one cycle on a bank conflict can meet the next write in flight to the same bank.
     - lesser
     - The point is held at the port while any conflict remains.
     - depth
   * - L5
     - The south bank row left channels of 3.6 um for two wrappers and the hold buffers of 148 macro inputs.
     - lesser
     - Bank channels are at least 6 um wide.
     - placed timing run R2, routed run R5
   * - L6
     - Sign-off adds the stated SRAM power to the clock energy in the SRAM Liberty, about 43 mW in place of 15 mW.
     - lesser
     - The limit stays as required. Each bank wrapper gates its macro's clock, and the grid is sized for the figure that sign-off counts.
     - power and IR run R5 (45.98 mW with 20.21 mW in the SRAMs, 1.21% drop)
   * - L7
     - The column field of ``m_axis_tuser`` repeats every 512 columns.
     - lesser
     - Fixed by case 4 of the second review.
     - frames, window
   * - L8
     - A lone write of part 7 of a weight word commits whatever the staging register holds.
     - lesser
     - No change to the design. The interface states the write order and this outcome.
     - weights

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 34 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - A pair that held no pixel retires while its successor still needs it as left neighbor. The tail moves past it, its words can be written for the pair 32 columns later, and the successor's gather reads those pixels as neighbors.
     - serious
     - Gather treats every neighbor whose column lies outside the window at the time of the read as missing.
     - window
   * - 2
     - A fabric reset returns SHIFT and MASK to their reset values while points are still draining, and those points are encoded with the wrong shifts.
     - serious
     - The shifts and the return mask are copied into the compute domain when the engine is enabled and stay fixed until the next enable.
     - reset_fabric
   * - 3
     - The last point of a frame is dropped (range 0, masked or late), and its ``s_axis_tlast`` is lost with it. The window is not flushed, and the frame's last pairs wait for the next frame's points.
     - serious
     - Every accepted transfer with ``s_axis_tlast`` = 1 flushes the window, whether its point was binned or dropped.
     - frames
   * - 4
     - After a gap of 512 columns or more, or a frame that restarts at another column, the receiver cannot recover the column from the nine bits in ``m_axis_tuser``.
     - serious
     - Beat 1 carries column bits 15:9 in the column field, so beats 0 and 1 give the whole column.
     - frames, window
   * - 5
     - The asynchronous assertion of a reset reaches the synchronously reset flops at any point of a cycle. The enables and address of the weight macro can change inside a cycle and corrupt the word being written.
     - serious
     - Two plain flops follow the asynchronously cleared stages of each reset synchronizer, so the internal reset asserts on a clock edge. The minimum reset length includes their cycles.
     - the crossings check, which holds the raw reset to the synchronizer chains, and setup and hold timing of the internal reset as an ordinary path (RTL simulation cannot show this case, because every flop sees the reset at once)
   * - 6
     - An AHB write in the first cycle after ``hresetn`` rises meets a subordinate whose internal reset is still active and is lost.
     - serious
     - The address-phase capture registers have no reset and follow the bus. A transfer captured while the internal reset is active holds ``hreadyout`` at 0 until the reset ends and is then served.
     - reset_fabric

Review of the signed-off layout
===============================

The layout signed off in run R7 (commit ad395d7) was reviewed with its RTL, synthesis script, flow, run records and picture.
Rows C1 to C4 were raised for closure and rows H1 to H3 for the hand-off.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 34 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - The requirement of clock gating throughout is not met. Synthesis clock gating was never turned on, so only the bank and weight macro wrappers and the lane groups had gates, 2,592 of 10,403 flops. Register groups that load under an enable, such as the bias and scale table, the output buffer, the gather and window registers, the engine's host data and the AHB staging and CSR registers, ran on the free clock with a feedback multiplexer.
     - serious
     - Synthesis infers a gate for every group of four bits or more that loads under an enable, and the scan swap stage moves each gate's test enable to ``scan_en``. The reset bounds in the constraints name the capturing clock, because a bound from the port alone kept synthesis from gating any register with a synchronous reset. The AHB subordinate gates its SHIFT, MASK and read data registers in the RTL. The registers left on the free clock are named with their reasons in the specification's Clock gating section, and the clock report holds the netlist to that list.
     - clock report, scan shift, four-state check, equivalence and crossings (R10)
   * - C2
     - The floorplan script derives die and core from the synthesized area on every run, so any later change to the RTL or synthesis would move the outline, the pins and the LEF that the specification fixes at freeze.
     - serious
     - The flow settings hold the frozen die and core. The floorplan script prints the starting utilization that they give and stops when the cells no longer fit at the placement density, and the floorplan check fails on any other die. The limits carry a goal on the die area.
     - floorplan check and its doctored DEF with a wider die, goal ``die_area_um2`` (R10)
   * - C3
     - The loop report gives only the path from a loop register to itself. The accumulate's clear (one register per lane group driving 192 select pins) and the addend, and the depth test's compare and data registers, enter the same registers and are not reported.
     - lesser
     - The loop report gives the worst setup path at SS and hold path at FF into each loop from the loop register, its control registers and its data registers, with cell and wire delay apart.
     - loop report (R10)
   * - C4
     - The Floorplan section stacks the lane groups east of the weight macro on its ``rd_out`` span and puts requantization along the east edge, while the placer put them elsewhere.
     - lesser
     - The section now describes the layout as built, with the median place of each unit and the figures that let the placer decide.
     - placed summary (R10)
   * - H1
     - Nothing reads the hand-off views back. A port missing from the LEF or a timing model, an arc at the wrong corner, a clock-to-output that counts the port driver, or an SDC line that matches nothing on the final netlist would reach the SoC unseen.
     - serious
     - A views check, run by ``make signoff`` after the views are written, finds every port in the LEF, both timing models and both mode SDC files with the same direction and width and on its edge. It reads each mode's SDC on the final netlist with its parasitics at SS and FF and fails on any reader message or unconstrained endpoint, and it compares each model with the flat routed timing port by port within 3 ps.
     - views check and its seven doctored views (R10)
   * - H2
     - The mutant of the point input that moves the head when a held point's hold begins survives, because no test measures when a gather starts. Three more survivors were argued equivalent by reasoning only.
     - lesser
     - The specification states the gather latency as a cycle rule (section Gather latency), and the window run checks the first beat of eight directed pairs against it, with the closing point held for zero to three cycles. The mutant is caught. Of the other three, a miter of the window module showed that one (95) changes the gather latency, and three latency cases now catch it. Another (101) is proved equivalent at the window's ports under two rules proved on its neighbours. The last (13) stays argued, with a bounded property on the reset-length step of the argument.
     - window (R11), the window miter and the release flag property (*Dapitan-PFE Verification*, section Mutants that survive)
   * - H3
     - No reset run starts from random flop values, so the flops without reset, such as the AHB address-phase capture, hold whatever the simulation gave them. From such a start the AHB subordinate can power up as if it held a transfer with ``hreadyout`` at 0, stay so through the whole fabric reset, and then serve a transfer that no manager issued.
     - serious
     - The three reset runs start with every flop and memory word random (seeds 11, 12 and 209), with traffic and an AHB access in the first cycle after each reset ends. The subordinate drops a hold that has lasted four cycles of the internal reset, since a real hold never lasts longer.
     - reset_compute, reset_fabric, reset_both

Review of release 1.0
=====================

Release 1.0 (commit e5c3c37, run R10) was reviewed as the block's hand-off, with its layout, sign-off report and integration notes.
Release 1.1 closes the four findings and keeps the outline, the pin places and the port list of 1.0.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 34 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - The crossings check lists the functional-mode crossing from ``rst_n`` as "other", taken on its reason and not verified. Synthesis builds the scan bypass of each reset synchronizer as an OA222 with a consensus term, so ``rst_n`` reaches the internal reset by a structural path that case analysis on ``test_mode`` cannot cut.
     - serious
     - The bypass leg of each synchronizer is an inverter on ``test_mode`` and a NOR2 with the port, instantiated as kit cells and kept by synthesis and layout, so ``test_mode`` at 0 holds the leg at 0 in the netlist itself. Synthesis builds the OR with the release stage, since a kept OR cell cost 68 gated flops. Both "other" entries are gone, and the crossings check judges ``rst_n`` and ``hresetn`` as reset crossings alone (it does not search shift mode). The placement checks stop on a missing or changed bypass cell.
     - crossings, equivalence, gate simulation, scan shift, four-state check, reset_compute, reset_fabric, reset_both (R12)
   * - R2
     - The layout holds no spare cells, so a functional fix found after the base layers are made would need a full respin.
     - serious
     - A stage between placement and the clock tree places 33 clusters of 17 cells (561 cells, 1.52% of the placed cells, 68.3 um2) in proportion to the logic of each region, none in the keep-out, under a macro or in a channel without logic. Inputs are tied, outputs open, every spare is FIRM and named ``spare_*``, and none is in a scan chain. *Dapitan-PFE Integration Notes* gives the mix, the clusters by region and the lookup of the nearest free spare.
     - spare stage report, placement, clocks, electrical and LVS (R12)
   * - R3
     - Software cannot tell a metal-only revision from the base release, because no register identifies the block.
     - lesser
     - ID at 0x020 reads part number 0x5046 and revision 0x11. Each revision bit comes from one of two tie cells of opposite value, placed side by side and named for the bit, so a metal change can set any revision.
     - csr, revision check on the final netlist as built and with every bit moved to its other tie (R12)
   * - R4
     - Every sign-off run checked 60 of the die's 300 DRC windows, so four fifths of the layout had never been checked.
     - lesser
     - The release 1.1 layout was checked with further seeds of the drc check, each with its own output folder, and the windows, new windows and markers of each draw are recorded.
     - drc draws of run R12 (``runs/r12_release.rst``)

Release 1.2 plan
================

Release 1.2 changes the behaviour of the AHB-Lite subordinate in metal alone, on the base layers of release 1.1.
Row M1 is the change itself.
The plan of the change was then read against the released layout, its flow and the sign-off's rules, and rows P1 to P6 give what that reading found and how the plan was changed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 34 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - M1
     - A word read at 0x002 gets OKAY with CTRL's value, and a word write at 0x021 is taken as a write of ID, because the subordinate of release 1.1 ignores ``haddr[1:0]``. A software or interconnect fault that misaligns an address goes unseen.
     - serious
     - An unaligned word transfer gets the two-cycle ERROR and changes nothing, at every address and in every state, the transfer held from the first cycle after a fabric reset included. Size bit 0 is read as ``hsize[0] | haddr[1] | haddr[0]`` at one net, which feeds both the direct decision and the captured size, so no register is added. ID reads revision 0x12.
     - csr, random and reset_fabric runs; ``equiv`` and ``rtl`` of the final netlist; gate simulation; revision check (R13)
   * - P1
     - A patch copied from a fresh synthesis does not fit the base. The base netlist has been scan-swapped, buffered and repaired, and ``haddr[1:0]`` have no cell in it, so a diff against a fresh synthesis spans the whole decision logic in cells that the spares lack.
     - serious
     - The patch is a short list of edits written by hand at one net (``eco/metal_edits.toml``, under ``flow/`` at release 1.2), each spare found by query as the nearest free one of its kind, with spare buffers on ``haddr[1:0]``. The fresh synthesis is only the reference for ``equiv``.
     - ``equiv`` and ``rtl`` of the final netlist, gate simulation of the new testbench (R13)
   * - P2
     - The base cannot be rebuilt, or is rebuilt different, and CI checks a layout that does not ship, since ``make ci`` places the new RTL from scratch.
     - serious
     - The base is built by the flow of commit 35ad37d, taken from the history, and held to the committed digest of its final DEF and netlist. The flow stops when the commit is missing or the digest differs. ``make ci`` builds the base and the change and checks both, and the README says which of its checks concern only a future base-layer build. Release 1.2.1 builds the base from the tree instead (row F1).
     - digest check in the clean-checkout run (R13)
   * - P3
     - An unaligned transfer in the first cycle after ``hresetn`` rises is held and decided from the captured address, which has no offset bits, so the fix seems to need a new flop. Spare flops are not scan flops, and neither the scan check nor the clock report would see such a flop.
     - serious
     - The offset is carried in the captured size bit, so no register is added and every flop stays in a chain.
     - reset_fabric run, scan shift check (R13)
   * - P4
     - The DRC draws favour windows with more wire, so the same seeds pick nearly the same windows on the changed layout, and several logic windows near the AHB pins were never drawn on release 1.1.
     - lesser
     - The ECO stage lists the windows that the changed nets cross. Draws run on a copy of the signed-off layout, with its digests, until every listed window is covered or two draws in a row add none of them.
     - DRC draw table of run R13
   * - P5
     - The router rips up neighbours and clock trunks on an ECO, and ``frozen``'s clock tree item keeps cells, places and sinks, not wires.
     - serious
     - The changed nets are routed in a scratch copy in which every other net is held as special wiring, and spliced back. The ECO stage stops unless every other net's wiring, the clock nets' included, equals the base line for line. ``frozen`` names every layer above M5.
     - ECO stage, ``frozen`` (R13)
   * - P6
     - Once the final netlist reads 0x12, the revision check's bad input of a wrongly claimed 0x12 becomes a correct claim.
     - lesser
     - The bad input claims 0x11, which is wrong for release 1.2, and the base netlist is read for 0x11 on its own.
     - ``make test-back-checks`` (R13)

Release 1.2.1 plan
==================

Release 1.2.1 re-cuts release 1.2 in the form in which a block keeps an ECO, with the same layout.
Row F1 is the finding that asked for it.
The plan was then read against the project as released at 1.2 and the sign-off's rules, and rows Q1 to Q5 give what that reading found.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 34 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - A copy of the tree without its history (an export or a tarball) cannot build the shipped layout, because release 1.1's base layers exist only as commit 35ad37d. The RTL in ``rtl/`` is release 1.2's and has no routed or signed-off layout of its own, and the change has no sign-off configuration apart from the frozen design's.
     - serious
     - ``rtl/``, ``tb/``, ``model/``, ``tests/cases/``, the constraints and the flow through the final database are release 1.1's, and ``make`` builds that frozen design in ``build/pfe`` and holds it to ``flow/base_release_1_1.sha256``. Release 1.2's RTL, testbench and model are patches in ``eco/`` applied to a copy in ``build/pfe_1_2/src``, and the metal change runs on the frozen design's final database into ``build/pfe_1_2``. ``signoff/pfe.toml`` signs off the frozen design and ``signoff/pfe_1_2.toml`` the change, with the same limits and a ``frozen`` table.
     - export of the tree without ``.git`` built to the final DEF and netlist of R13; both sign-offs of the clean-checkout run (R14)
   * - Q1
     - The change's testbench opens ``tests/cases/RUN/host.hex`` from the project's root, and the frozen cases there hold no ``host.hex``, so every run of the patched testbench stops with no case file.
     - serious
     - The patched testbench takes its case folder from ``+cases``, which the change's design file gives each run, pointing at the cases that the patched generator writes into the copy.
     - the change's bench in ``make ci``; one run seen to fail with the folder missing in ``make test-back-checks`` (R14)
   * - Q2
     - A new configuration has no rows in ``runs/signoff.csv``, so its first sign-off and its ``--release`` fail the record check, and CI cannot record.
     - serious
     - Both configurations are recorded on a build with the release's final DEF and netlist, the file is committed, and only then are the clean run and the release runs made.
     - record items of both sign-offs (R14)
   * - Q3
     - With coverage and mutants run on the frozen configuration only, a weakened check of unaligned transfers in the patched testbench would leave a mutant of the new term alive and the new branch uncovered while CI passes.
     - serious
     - Coverage and mutants run on the change's configuration, the shipped RTL, and the frozen configuration gets lock, design and bench in CI.
     - coverage and mutant items of the change's sign-off (R14)
   * - Q4
     - The views, their read-back, the loop and clock reports, the Vt share, keep-out, scan shift, four-state simulation and the pictures would read ``build/pfe``, which now holds the frozen design, and ``make views`` would hand an integrator ID 0x50460011 and the old AHB rule.
     - serious
     - All of them read the shipped layout in ``build/pfe_1_2``, a folder apart from the timing repair's ``build/pfe_eco``, and the integration notes name it.
     - view read-back and both ID reads in the clean-checkout run (R14)
   * - Q5
     - GNU patch applies a hunk with up to two lines of changed context and exits 0, so an edit beside an ECO hunk in the testbench or model would yield a testbench of neither release and the build would go on.
     - serious
     - Each patch is applied with ``--fuzz=0`` to a fresh copy, and the step stops on fuzz, an offset, a reject or any other message.
     - patch step's bad input (a changed outer context line) in ``make test-back-checks`` (R14)

The goal on rerouted nets is R13's 11, not the 13 changed nets, because two of them have no wiring.


Release 1.3 plan
================

Release 1.3 is an all-layer revision.
It takes release 1.2's change into the RTL and fixes two faults at the southwest keep-out that the reading of the router's nine uncounted violations found (rows K1 and K2).
The plan was read against the released layout, its flow, the technology LEF and the sign-off's rules before the work began, and rows P1 to P4 and L1 to L3 give that reading's findings.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 34 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - K1
     - The hand-off LEF obstructs the whole outline on every layer, the keep-out included, so an SoC placer or router that reads it can put nothing in the square that the specification gives to the monitor and its analog routing.
     - serious
     - ``flow/lef_open.py`` rewrites the abstract's obstructions: the implant layers, M1 to M7 and V1 to V6 cover the outline except the square, and V7 to M9 the whole outline, since the M8 and M9 straps cross it. SIZE stays 191.970 x 143.910 um.
     - views read-back with OpenROAD's LEF reader (R15), which fails on release 1.2.1's obstructions
   * - K2
     - Three VDD via stacks on the rail at y = 18.090 um have M5 to M7 pads reaching y = 18.063 um, 63 nm from the square's top edge where 72 nm is needed, so SoC metal drawn to the edge breaks spacing. The router leaves these nine uncounted.
     - serious
     - The floorplan keeps a clearance band along both inner edges (rows K2, P1 and P2 give how), and the rail and its stacks are gone from the band.
     - router's rule check on the final DEF, 0 violations (R14: 9); keep-out check on the GDS (R15)
   * - P1
     - The layer's ``SPACING`` (24 nm on M4 and M5, 32 nm on M6 and M7) is not the rule at the square, since the spacing table asks 72 nm beside a wide shape and the router treats the obstruction, and the SoC's analog wires, as wide. A band taken from ``SPACING`` keeps the pads where they are and passes a shape at 63 nm.
     - serious
     - ``flow/keepout_band.tcl`` reads each layer's band from the technology LEF by query, the largest of its spacing, its wide-shape spacing and its end-of-line rules: 72 nm on M4 to M7 and 31 nm on M1 to M3, a cut keeping the wider band of its two metals. The floorplan, the grid stage's check and the keep-out check use the same file.
     - keep-out check's bad input with a shape 63 nm above the top edge (R15)
   * - P2
     - Row 63 (y = 18.090 to 18.360 um) runs west of image bank 0 only, and its VDD rail is fed by exactly the three stacks at x = 4.74, 10.14 and 15.54 um. Removing the stacks leaves the rail unfed and fails the grid's connectivity check.
     - serious
     - Rows are cut where a rail or its stacks' pads would reach the widest band, so row 63 has no part west of bank 0 and no rail loses its feed. The grid stage stops on any grid shape in the square or its band.
     - grid stage's connectivity check and the sign-off's grid and ir checks (R15); grid stage seen to fail with the rows left in
   * - P3
     - The kit's technology LEF has no OVERLAP layer. OpenROAD's LEF reader reports ODB-0176 on an OVERLAP shape and drops the rest of that obstruction block while ``read_lef`` still succeeds.
     - serious
     - No OVERLAP shape. The read-back reads the LEF with the stock technology LEF and fails on any reader message about a layer. The integration notes say that an SoC placement check sees the monitor inside the block's rectangle.
     - views read-back's bad input with an OVERLAP shape (R15)
   * - P4
     - With release 1.2's change in the RTL, ``eco/`` has nothing to apply (re-applying its patch is a reversed patch), a trial that only moves ties skips the spare and reconnect paths and leaves the path report with no net, and the old bad inputs expect revision 0x11 and read ``eco/``.
     - serious
     - The metal-change tooling runs in ``make ci`` on release 1.3's final database through a trial change in ``tests/cases/eco_trial`` (a source patch, spares, a reconnection and tie moves to 0x14), routed in ``build/pfe_trial`` and never shipped. The old bad inputs move to it.
     - ``make ci`` and ``make test-back-checks`` (R15)
   * - L1
     - ``make ci`` could lose the model's tests, the floorplan and scan check or the placed equivalence when its targets are rewritten.
     - minor
     - All stay, and the final database, its digest, the views and their read-back, the keep-out check, both ID reads and the trial are added.
     - ``make ci`` (R15)
   * - L2
     - As a sign-off deck, a keep-out rule would run only inside the drc check, which CI does not run, and the views and checks that read ``build/pfe_1_2`` would read a folder that no longer exists.
     - minor
     - The keep-out check stays a project check in ``make ci`` and ``make signoff``, and every view, picture and check reads the release's folder ``build/pfe``.
     - ``make ci`` and ``make signoff`` (R15)
   * - L3
     - One bad input for a check of several conditions leaves the others untested, and the integration notes would still send SoC routing above the square.
     - minor
     - Each condition has its own bad input: a shape on the top edge, one on the east edge, a cut and a cell for the GDS check, and an obstruction in the square, an opening elsewhere and an undefined layer for the LEF check. The notes say that M8 and M9 stay obstructed over the square.
     - ``make test-back-checks`` (R15)


Release 1.4 plan
================

Release 1.4 is release 1.3's function (the same RTL, model, testbench and cases, ID 0x5046_0013) laid out again from the RTL and closed against 1.2 GHz (833 ps).
The one layout is signed off at two grades, the grade being the clock at which the SoC runs the instance: ``signoff/pfe.toml`` at 1.1 GHz (909 ps) with its limits unchanged, and ``signoff/pfe_1g2.toml`` at 1.2 GHz with a design file and both modes' constraints of its own.
Synthesis and every layout stage close against the 1.2 GHz constraints.
The LEF keeps release 1.3's SIZE, pin shapes and obstructions, and the keep-out band, grid, macro placement, outline, spares and revision ties are kept in kind and placed anew for the new netlist.
The plan was read against release 1.3's layout (run R15), its flow and the sign-off's rules before the work began, and rows P1 to P5 and L1 to L3 give that reading's findings.

The plan expected to start from R15's layout less 76 ps, about -23 ps in the high requantization unit's product registers.
That start did not occur, because synthesis now maps against 833 ps: the first placement met 833 ps (+21.1 ps in the flow's report, ideal clocks), and the first routed layout became the release with no further change.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 34 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - The 1.2 GHz grade's bench and power would run at 1.1 GHz. ``design.json`` gives ``clk`` 0.909 ns, the sign-off adds ``+period_ns`` of the design's first clock to each bench run, and the power check wants the SDC's period within 1% of the workload's. A configuration with 833 ps constraints and ``design.json`` would simulate at 909 ps, and its power check would fail on a workload 9% slower than the constraints.
     - serious
     - ``signoff/pfe_1g2.toml`` names its own design file, ``design_1g2.json``, with ``clk`` at 0.833 ns for period and target and the same sources, bench and cases. The locked bench takes ``+period_ns``, so the grade's runs also run the grade's clock ratio, about 3.0 to ``hclk``. The workload runs ``clk`` at 834 ps, the bench's 1 ps precision rounding the half period, within the power check's 1%.
     - bench, power and ir of ``pfe_1g2`` in the full sign-off (R16)
   * - P2
     - The feature output's budget binds on ``m_axis_tready``. It arrives 455 ps after the edge and, through the load condition, drives the output registers' enables, the pointer and full flags, and the enable of the clock gate over the 160 data bits, which is clocked earlier than its flops. R15's placement put the path from ``m_axis_tready`` to ``back_idle`` at +90.4 ps at 909 ps with ideal clocks, about +14 ps at 833 ps.
     - serious
     - The ready input paths and the output-register paths are read and closed as one class, with the port registers at the mean clock arrival, and the port budget stays. Synthesis against 833 ps closed them with the rest: at the first placement the feature output unit's worst endpoint was ``u_feature_out.back_idle`` at +39.4 ps and the ``m_axis`` outputs kept +106.2 ps (placement report, ideal clocks, 833 ps), so no placement fence or manual sizing was needed. On the routed layout ``m_axis_tready`` keeps +48.1 ps at SS against the 1.2 GHz constraints.
     - port items of the timing check at both grades, and the clocks check (R16)
   * - P3
     - ID would read 0x5046_0013 for two layouts, release 1.3's and release 1.4's, so software cannot tell them apart.
     - serious
     - No change. The revision field counts changes of function, and release 1.4 is release 1.3's function laid out again. The layouts are told apart by the digests of their final DEF and netlist (``flow/release_1_4.sha256`` for release 1.4). A metal-only change of release 1.4 moves the revision to 0x14.
     - ID read of the final netlist in ``make ci`` (R16); the revision table of *Dapitan-PFE Interface*
   * - P4
     - The locked pending list holds the single row ``*``, and a locked row lets the project list any item that it matches, so any check of either configuration could stand open beside a locked bench.
     - serious
     - No change. The row is the lock's and stays. The project keeps no pending list of its own, the locked bench and cases stay equal to the lock, and a release needs SIGNOFF PASS with nothing open.
     - the sign-off's lock check in every run; ``--release`` of both configurations (R16)
   * - P5
     - The integration notes would give the SoC's share of the 3% IR budget from the slower grade. One GDS serves both grades, and the block draws more at 1.2 GHz, so an SoC that runs the instance at 1.2 GHz and takes the share left by the 1.1 GHz drop could exceed 3%.
     - serious
     - The integration notes give the block's drop and the SoC's share from the 1.2 GHz figures, which bind for either grade: 1.34% on VDD and 1.33% on VSS at 41.35 mW (1.23% and 1.22% at 38.01 mW at 1.1 GHz), which leaves the SoC up to 1.65%.
     - ir items of ``pfe_1g2`` (R16); *Dapitan-PFE Integration Notes*, section Placement in the SoC
   * - L1
     - Both modes' constraints at 1.1 GHz bound the crossings (and in the functional mode the resets) at 900 ps, beyond the 1.2 GHz grade's locked ``max_delay_ns`` of 0.833, so the 1.2 GHz grade cannot take either mode's SDC from the 1.1 GHz grade.
     - minor
     - The 1.2 GHz grade has both modes' SDC of its own (``pfe_func_1g2.sdc``, ``pfe_shift_1g2.sdc``) with every crossing and reset bound at 833 ps, and ``make ci`` runs the early sign-off of both configurations.
     - early sign-off of both configurations in ``make ci``; timing of ``pfe_1g2`` in both modes (R16)
   * - L2
     - The accumulate loop is bound by cell delay (R15: 753 ps of cell, 3 ps of wire from its clear), so its levers are the clear's fan-out, the adder's sizing and SLVT. Its estimated +11 ps at 833 ps lies inside the 30 ps by which legalization alone moves it, so it is a path to close, not a margin.
     - minor
     - Closed by synthesis against 833 ps: on the final layout the loop keeps +75.1 ps at 833 ps from its clear (cell 672 ps, wire 4 ps), its worst start class, and +151.1 ps at 909 ps.
     - loop report at both grades (R16)
   * - L3
     - Sign-off takes about twice as long with two configurations.
     - minor
     - ``make signoff`` runs both side by side, each in its own folder, and records the time of each in ``build/signoff/times.txt``.
     - ``make signoff`` (R16)

Release 1.5 plan
================

Release 1.5 recovers power on the locked workload at both grades with release 1.4's function at the same ports, cycle for cycle, and release 1.4's frame: outline, LEF SIZE, pins and obstructions, keep-out band, grid and macro placement, spares and revision ties (ID 0x5046_0013).
The plan was read against release 1.4's RTL, its free-clock list, run R16 and the sign-off's per-instance power of a rebuild of release 1.4, and rows F1, F2 and L1 to L4 give that reading's findings.
The plan's figures were recomputed from that table and held: 23.008 mW of cells and macro models and 15.00 mW of SRAM figures give 38.008 mW, with a logic share of 17.647 mW at 1.1 GHz and 19.206 mW at 1.2 GHz.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 34 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - A gate enabled by valid data holds a register that must return to zero. Point P1 for bank 3 passes the data stage and sets ``blocked_banks[3]``; in the next cycle ``data_valid`` is 0, the gate is shut and the bit stays 1, so point P2 for bank 3 is held at the head of the queue for good and ``s_axis_tready`` falls for good. ``pending_slots`` fails the same way after a lone point: ``front_idle`` never rises, the drain never reaches IDLE and every later weight access gets ERROR. A dirty row gated by its set and clear terms never opens in reset, so a compute reset mid-frame leaves stale occupied pairs.
     - serious
     - Each gate's enable is every condition under which the next value differs from the present one, reset included, or, for a data field, the valid flag of the stage that feeds it where every reader reads the field only under its own valid flag (*Dapitan-PFE Specification*, section Clock gating). ``blocked_banks``, ``pending_slots`` and every valid flag stay on the free clock, listed as flags that clear themselves. Gather's shift copies and masks load on reset or on a change of the amounts. The window's dirty rows stay on the free clock: an enable per row (reset, a set in the row, its clear) was built, but synthesis gives each bit its own enable and no gate, and the build measured no saving, so it was taken out.
     - the locked bench's disable after a lone point and its compute resets mid-frame, the gate-level runs from all ones, the sign-off's mutants (survivors as in release 1.4) and the clock report's free-clock list (R17)
   * - F2
     - The 10% target rested on less than 10%. The goal needed 1.81 mW at 1.1 GHz and 1.95 mW at 1.2 GHz; the leads gave at most about 1.5 mW (0.98 mW of gateable idle flops and 0.51 mW from one weight stage), and larger clock buffers reach only the tree's internal 1.21 mW. A bounded goal that misses fails the goals check, and ``--release`` cannot pass.
     - serious
     - The requantization pipeline joined the levers, each lever was measured on a routed build with the breakdown before it went in, and the bound is 8% of the logic share: power_mw at most 36.6 mW at 1.1 GHz and 39.8 mW at 1.2 GHz, 10% being the aim. The release measured 35.717 and 38.846 mW, 13.3% of the logic share at both grades, so the aim was met and no third attempt was needed. A recovery of slack for power in the tree stage measured 35.702 mW (-0.015 mW, within the noise between builds) and stayed out.
     - goals of both configurations; ``checks/power_breakdown.py`` in ``make signoff`` (R17)
   * - L1
     - The sign-off adds 16.40 mW of SRAM figures at 1.2 GHz (8 x 1.64 + 3.28), not 15.00 mW, so a breakdown that added 15.00 mW would miss power_mw by 3.4%.
     - minor
     - The breakdown reads each grade's limits file and adds its own figures, and fails outside 1%; its test reads the 1.1 GHz run with the 1.2 GHz figures and sees it fail (3.9%).
     - ``make test-power-breakdown`` in ``make test-back-checks`` (R17)
   * - L2
     - Logic leakage is about 0.10 mW (1.263 mW less 1.031 mW of image banks and 0.129 mW of weight macro), so Vt swaps buy little.
     - minor
     - No Vt lever. The SLVT share is what timing repair leaves (7.6% in release 1.5, 9.2% in 1.4).
     - vt_share in ``make signoff`` (R17)
   * - L3
     - power_mw moves by more than the record check's 2%, so the clean run's record check would fail on release 1.4's rows.
     - minor
     - Both configurations were run with ``--record`` on a build whose final DEF and netlist are the release's, and the rows committed, before the clean run.
     - record check of both configurations in the clean run (R17)
   * - L4
     - Of the two weight stages, removing the group registers would put the bus wire into the product path, which had +37.9 ps at 833 ps at R16's first placement.
     - minor
     - The capture flops at the macro go, and the group registers take the macro's outputs, with the weight address one cycle later. On the final layout the path from the macro's clock pin to the farthest group register keeps +470.4 ps at 833 ps (cell 240 ps, wire 61 ps) and +159.3 ps of hold.
     - weight bus rows of the loop report at both grades (R17)


Release 1.6 plan
================

Release 1.6 adds the compact derivative ``pfe_compact``: release 1.5's synthesized netlist laid out in a smaller 4:3 outline and signed off at 1.1 GHz, with release 1.5 kept buildable and signed off with its digests.
The plan was read against the requirements, the locked limits, release 1.5's settings, outline and floorplan scripts, Makefile, specification and run R17, and rows D1 to D5 and L1 to L4 give that reading's findings.
Its outline arithmetic held: 13,591.1 um2 of synthesized cells and macros over 0.70 give 19,415.9 um2 of core, about 160.9 x 120.7 um, and two rows of banks leave about 37 um between them, less than the weight macro's 46.8 um.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 34 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1
     - The planned west-to-east order does not fit the core's width: a row of four banks in mirrored pairs with 10.8 um channels (88.5 um), the weight macro with its halos (35.4 um) and the lane array, requantization and output at 60% density (about 48 um over the full height) need 172 um against 160.9 um. With the halos and the keep-out the final cells fill about 65% of the rows, not 59%.
     - serious
     - The specification's section Compact derivative gives the width and area budget with halos, channels and the keep-out. The banks keep two rows, with 6.048 um pin channels and 2.16 um between back-to-back pairs; the weight macro stands east of the north row with its ``rd_out`` span at the die's middle height; the lane groups, requantization and output take the 43.2 um column east of it and the pockets beside it. The rows are 59.6% full at the start and about 64% at the end, and the placement density is 0.72, not 0.65. Release 1.5's arrangement is refused by the floorplan script (trial 0).
     - the derivative's floorplan check and the trials' placed reports (R18)
   * - D2
     - The rule that fixes the outline could accept a layout that does not route or close: release 1.5 already has one global-route edge one track over adjusted capacity, and a slack within 5% of the period would let a floorplan at -45 ps fix the outline.
     - serious
     - A trial fixes the outline only with no global-route edge over physical capacity, no more adjusted overflow than release 1.5 after repair, placed setup at SS with OCV and uncertainty at 909 ps of 0 or more with both loops positive, and then a detailed route with 0 router violations and timing met at SS and FF. Trial 1 met all but the router's rule check of the final DEF (two M9 spacing faults of the grid in a 1.08 um row between back-to-back banks), and trial 2 met all, at 70%.
     - the trials' table in run record R18
   * - D3
     - The locked 1.1 GHz limits carry release 1.5's die-area goal (27,626 to 27,627 um2), which fails the derivative, and dropping it leaves the derivative's main target outside the lock.
     - serious
     - The locked ``pfe_compact.limits.toml`` has no 53% goal and bounds ``die_area_um2`` at 21,600 um2; ``signoff/pfe_compact.toml`` fixes the outline at 20,034 to 20,035 um2 once trial 2 fixed it.
     - the goals check of ``pfe_compact`` (R18)
   * - D4
     - The same logic power in about 60% of release 1.5's row area would raise the block's drop towards 2% on release 1.5's strap pitch and leave the SoC about 1% of the 3%.
     - serious
     - The locked limits hold the derivative to 1.5% per rail. Its grid is release 1.5's (M9 straps at 5.4 um, M8 at 10.8 um), and the sign-off's drop of the derivative is within it (run record R18); the integration notes give the SoC's share.
     - the ir check of ``pfe_compact`` (R18)
   * - D5
     - The renamed hand-off views would not be the signed-off ones: sign-off judges files whose top is ``pfe``, and the views check compares only ports and timing, so a GDS that still holds a cell named ``pfe``, or a LEF and GDS that disagree on the name or a pin, would reach the SoC library unnoticed.
     - serious
     - ``flow/handoff.py`` writes the renamed views from the signed-off ones, and ``checks/handoff_check.py`` shows that the set equals the signed-off one but for the name: the text views byte for byte with the name mapped back and declaring only the new name, an XOR of the renamed GDS against the final GDS that is empty on every layer with equal labels and no cell named ``pfe``, and the GDS pins and labels against the renamed LEF. Eleven doctored copies fail, each for its reason.
     - ``make handoff-check`` in the derivative's back-checks and ``make test-handoff-check`` in ``make test-back-checks`` (R18)
   * - L1
     - ``SDC_FILE`` feeds both the synthesis stamp and the layout stages, so a layout closed at 909 ps would synthesize again and give new cell names.
     - minor
     - The derivative copies release 1.5's synthesized netlist, held to its digest in both digest files, and sets its layout constraints in ``flow/compact.mk``; it never synthesizes.
     - ``make VARIANT=pfe_compact final`` and the release digest check (R18)
   * - L2
     - ``flow/floorplan.py`` reads the frozen outline and computes none.
     - minor
     - It computes a derivative's outline from the netlist, the target utilization and the aspect ratio, snapped to the site and row grid, and release 1.5's floorplan output stays byte-identical (its digests hold).
     - the floorplan check of both variants (R18)
   * - L3
     - ``make ci`` would add only the derivative's flow and digest.
     - minor
     - It adds the derivative's floorplan and scan check with its bad inputs, its placed equivalence and its early sign-off as well; the measured time is in run record R18.
     - ``make ci`` (R18)
   * - L4
     - Both macros read ID 0x5046_0013, so a function change made to one macro alone would make the revision ambiguous.
     - minor
     - Revision numbers count function changes and are shared; a change made to one macro only takes a number that the other never uses, and the interface's revision table says which macro carries it.
     - *Dapitan-PFE Interface*, section Block identity

Release 1.7 plan
================

Release 1.7 adds ``pfe_m128``, a drop-in for ``pfe`` with each 256-word image bank built from two ``fakeram7_128x64`` halves split by depth, signed off at 1.1 GHz in ``pfe``'s outline and pin plan, with releases 1.5 and 1.6 kept buildable and signed off with their digests.
The plan was read against the requirements, the locked limits, the memories' LEF and Liberty views, release 1.5's bank RTL, Makefile, constraints, floorplan script and plan output, the integration notes and run R18, and rows M1 to M5 and L1 to L4 give that reading's findings.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 34 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - M1
     - The Liberty view of each half carries the 256-word macro's 128.9 uW of leakage, so eight more macros add 1.031 mW to the models, and release 1.5's 35.717 mW becomes about 36.75 mW before any new logic, above the 36.6 mW bound. The shared write data and address also toggle the input pins of both halves.
     - serious
     - The derivative's bound is 37.6 mW, release 1.5's 36.6 mW plus the added leakage, and its logic share (``power_mw`` less the SRAM figures and the SRAM models) stays within 2% of release 1.5's 15.301 mW. The power breakdown splits the SRAM models into leakage, clock pin and input pins.
     - the goals check of ``pfe_m128`` and the power breakdown (R19)
   * - M2
     - The 3% IR limit does not make a drop-in: the SoC takes up to 1.64% beside ``pfe``, so a derivative at 2.0% would pass alone and leave the SoC at 3.64% once swapped in.
     - serious
     - The derivative's locked limits hold it to 1.36% per rail, ``pfe``'s worst, and the integration notes give its drop beside ``pfe``'s.
     - the ir check of ``pfe_m128`` (R19)
   * - M3
     - A second ``pfe_bank`` under ``rtl/`` would enter release 1.5's synthesis, which takes every ``rtl/*.sv``, and either stop it or change the netlist that both ``pfe`` and ``pfe_compact`` are held to.
     - serious
     - The derivative's bank is ``rtl_m128/pfe_bank.sv``, each configuration's sources come from its own design file, and ``make ci`` checks ``pfe``'s synthesized digest before anything is built on it.
     - ``make synth-digest`` in ``make ci``, and the digest checks of both earlier macros (R19)
   * - M4
     - A second derivative with its own synthesis, lock, design, bench, coverage and mutants, flow, equivalence, directed test and early sign-off, run in series after the others, would take CI to about 1,400 to 1,500 s, past its 20-minute aim.
     - serious
     - The three macros run side by side in ``make ci``, three jobs at a time, each layout at four threads; the time is measured on a clean clone. The derivative's CI flow goes on to its final database and digest, since its layout takes a few minutes.
     - the measured CI time (R19)
   * - M5
     - Two halves stacked with a pair of halos between them are 45.36 um tall, so the band between the rows falls from 56.28 um to about 49.6 um against the weight macro's 48.96 um with halos, and the script's 2.16 um steps leave between -1.4 and +1.8 um. Moving the weight macro east of the south row leaves about 45 um for a lane column that needs 48 um plus requantization and output.
     - serious
     - The specification's derivative section budgets height and channels before the trials. Abutted halves (43.2 um stacks) broke pin access at the seams, a mirrored stack overflowed the global route, and stacks of halves turned alike 2.16 um apart leave a 50.76 um band, in which the weight macro fits with 1.8 um to spare. The pins come from ``pfe``'s plan.
     - the floorplan check of ``pfe_m128`` and the trials' table (R19)
   * - L1
     - The constraints derate the SRAMs by the cell name ``*/fakeram_256x64``, which matches nothing in the derivative, so the sixteen halves would be timed without the derate.
     - minor
     - ``constraints/pfe_m128_*.sdc`` derate ``fakeram7_128x64`` and ``fakeram7_64x256`` by name and stop when a name matches no library cell; a misspelt copy fails.
     - ``make VARIANT=pfe_m128 test-sram-derate`` in ``make test-back-checks`` (R19)
   * - L2
     - Bank data reaches the depth test only through ``compare_word``, so the read select starts no loop path and the loop report would not show it.
     - minor
     - The loop report gives the bank read path apart, from each half's clock pin through the select to ``compare_word`` and to the gather registers, cell and wire apart.
     - the derivative's loop report (R19)
   * - L3
     - Four sign-offs side by side at four threads each exceed the machine's 15 threads.
     - minor
     - ``make signoff`` runs the four at three threads each, and the run record gives each run's time.
     - run record R19
   * - L4
     - The SoC balances the clock pin against ``pfe``'s insertion delay (202 to 221 ps at SS).
     - minor
     - The integration notes give the derivative's insertion delay and port arcs beside ``pfe``'s.
     - *Dapitan-PFE Integration Notes*, section The derivative with 128-word memories

Release 1.8 plan
================

Release 1.8 mends three faults of the RTL in every macro (``pfe`` at both grades, ``pfe_compact`` and ``pfe_m128``) and lays each one out again on all layers, with ID 0x5046_0014.
The plan was read against the three failing cases, the engine, point input, window, bank, weight memory and register units, the constraints of the crossings, the testbench and its cases, the metal-change trial and release 1.7's run record, and rows F1 to F3 and L1 to L5 give that reading's findings.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 34 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - The port's ready is registered from ``run``, so the port takes a transfer in the first cycle of DRAIN. With the port queue empty, the window's drain flush started in that cycle, and the point then opened a window of its own after the flush: a late point left as an output with every neighbor missing and LATE one short, and a point of the open pair left after its neighbors. The same holds after a fabric reset and in the one RUN cycle after a short enable pulse.
     - serious
     - The point input counts as idle only with its port closed, so the drain's flush waits until the last point taken is binned, masked or dropped as late.
     - ``make test-drain-race``; the locked bench (R20)
   * - F2
     - In scan shift every clock gate is open through its test enable while each macro's chip enable and write enable come from scan flops, so a shift load wrote most words of the weight memory and the banks, and shift power included random accesses of every macro.
     - serious
     - Both bank wrappers and the weight memory hold the chip enable and write enable at 0 while ``scan_en`` is 1.
     - the scan-shift check of each final netlist, with its doctored netlists (R20)
   * - F3
     - The fabric reset cleared SHIFT and MASK at the edge at which it cleared CTRL.enable, while the compute side can still copy them up to 0.9 ns plus two ``clk`` cycles after the enable falls, so a reset that met an enable could leave a copy of mixed old and reset bits, or a metastable one, for the points of the one RUN cycle that follows.
     - serious
     - The fabric reset clears SHIFT and MASK two ``hclk`` cycles (5 ns) after CTRL.enable. A proof with free inputs shows that the registers change only where CTRL.enable was 0 in both cycles before, and the crossing reasons of the four configurations say so.
     - ``make proof-csr-copy`` (R20)
   * - L1
     - The drain race needs the enable to fall while the port queue is empty, which points offered every cycle never allow, so half of the runs that the failing case asks for cannot fail.
     - minor
     - The runs stay as asked, and the every-other-cycle runs, which fail on release 1.7's RTL, carry the check. The short enable pulse has no case of its own.
     - run record R20
   * - L2
     - The bench already holds twelve runs, the most that the sign-off takes, so the new runs cannot enter its bench list, its gate-level runs or its mutant runs.
     - minor
     - The drain race runs with the project's simulator on the RTL of ``pfe`` and ``pfe_m128`` in ``make ci``, outside the sign-off.
     - ``make test-drain-race``
   * - L3
     - A capture cycle of a scan test (``scan_en`` at 0) runs the functional logic from the shifted state and can still write a weight word.
     - minor
     - The specification says so; the SoC reloads the weights after a scan test that includes capture.
     - *Dapitan-PFE Specification*, section Memories
   * - L4
     - Synthesis numbers cells anew, so the metal-change trial's edit list, which names release 1.5's cells, no longer fits the new layout.
     - minor
     - A new trial case names release 1.8's cells and moves the revision from 0x14 to 0x15; release 1.5's case stays as it was and runs at commit 01d259a.
     - ``make test-trial`` in ``make ci``
   * - L5
     - The three earlier layouts lose their digests as the release's layouts, so a rebuild of release 1.5, 1.6 or 1.7 needs the commit that made it.
     - minor
     - Their digest files stay in ``flow/`` as records, and the README names commit 01d259a, which builds all three.
     - README, section Status
