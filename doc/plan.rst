=========================
Dapitan-PFE Specification
=========================

Dapitan-PFE turns the point stream of a 128-ring lidar into 64 INT8 features per point.
Points are binned into a range image that holds a rolling window of 32 azimuth columns.
As column pairs leave the window, the 3x3 neighborhood of each valid pixel is encoded as 24 INT8 inputs, and a 24-by-64 layer with requantization turns them into the features.
The block is one flat hard macro on ASAP7 with the top module ``pfe``.
It is closed at 1.2 GHz (833 ps) at SS, 0.63 V and 100 C with 5% OCV, and for hold also at FF.
From release 1.4 the one layout is signed off at two grades, 1.1 GHz (909 ps) and 1.2 GHz (833 ps), the grade being the clock at which the SoC runs the instance (see `Clocks`_).
Ports, formats and registers are specified in *Dapitan-PFE Interface*.


Function and throughput
=======================

A point enters on the west AXI4-Stream port and is placed in one of eight image banks by a read-compare-write that keeps the nearest return per pixel.
When a pair of columns has closed and its right-hand neighbor pair has closed too, the gather unit walks the pair ring by ring and forms the 24 inputs of each valid pixel.
The lane array multiplies them by the weight matrix in two passes of 32 channels, and two requantization units produce the 64 features.
Each point leaves on the east AXI4-Stream port as four 128-bit beats.

The lane array sets the rate.
A point takes 24 x ceil(64/LANES) cycles, which is 48 cycles at the built size of 32 lanes.
At 1.1 GHz that gives 22.9 M points/s and at 1.2 GHz 25.0 M points/s, against the sensor's peak of 13.1 M pixels/s, margins of 75% and 91%.
Binning accepts up to one point per cycle and is not the limit.

LANES is a parameter, but only 32 is built and verified.
Below 32 lanes a point needs three passes, and with one weight word per step three passes take 72 words, more than the 64 words of the weight macro.


Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 8 14 12 12 10 32

   * - Clock
     - Port
     - Functional period
     - Shift period
     - Setup uncertainty
     - Hold uncertainty
     - Logic
   * - compute
     - ``clk``
     - 909 ps (1.1 GHz) and 833 ps (1.2 GHz grade)
     - 10 ns
     - 27 ps
     - 8 ps
     - point input, binning, banks, window, gather, lane array, requantization, feature output, weight memory, engine
   * - fabric
     - ``hclk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - 75 ps
     - 8 ps
     - AHB-Lite subordinate, control and status registers, weight staging register

One layout serves two grades of the compute clock, 909 ps (1.1 GHz) and 833 ps (1.2 GHz), and the SoC runs each instance at one of them.
Synthesis and every layout stage close against the 1.2 GHz constraints, and the layout is signed off at both grades, each with constraints of its own for both modes.
The grades differ only in the compute period and in the maximum delays of the crossings and resets, which are 900 ps at 1.1 GHz and 833 ps at 1.2 GHz.
Uncertainty, OCV, the fabric clock and the port delays, which are absolute, are the same at both.

The two clocks are asynchronous.
A single bit crosses through ``pfe_sync_bit`` (two flops).
Host operations cross through one four-phase handshake with a level request from the fabric side and a level acknowledge from the compute side, each synchronized by two flops.
The fabric holds the request fields (operation, word address and the 256-bit staging data) stable while the request is high, and the compute side samples them when its synchronized request rises.
The compute side holds the response (error flag and 256-bit data) while the acknowledge is high.
The enable bit crosses through ``pfe_sync_bit``.
The shifts and return mask cross as static values, which the compute side copies as the engine leaves IDLE, at an edge at which it still sees the enable high.
Nothing changes them while such a copy can be taken.
A write reaches them only while the engine is disabled and idle.
The fabric reset clears them two ``hclk`` cycles (5 ns) after it clears CTRL.enable, and the last edge at which the compute side can still see the enable comes at most the crossing's maximum delay and two ``clk`` cycles after CTRL.enable falls (2.72 ns at 1.1 GHz).
A fabric reset that meets an enable therefore leaves the copies of the values written before that enable, if the compute side saw the enable, or the previous copies, if it did not, and a run started by that enable drains with them.

Resets
------

Each domain has its own active-low reset port, ``rst_n`` for ``clk`` and ``hresetn`` for ``hclk``.
The port is asserted asynchronously and released through ``pfe_reset_sync`` in its own domain.
That wrapper holds four flops.
The first two have an asynchronous clear and are the only asynchronously cleared flops in the design.
The last two are plain flops without reset, so the internal reset (``rst_int``, active high) asserts and releases on a clock edge and is timed like any other path.
The other registers of the domain take ``rst_int`` as a synchronous reset, since the kit has no scan flop with an asynchronous clear.
The internal reset asserts within four edges of the port falling and releases on the fourth edge after the port rises.
In scan modes (``test_mode`` = 1) a bypass mux drives the wrapper output from the port, so the tester controls the reset.
The bypass leg is built from two kit cells instantiated in the wrapper (an inverter on ``test_mode`` and a NOR2 with ``rst_n``), which synthesis and layout keep, and synthesis builds the OR with the release stage.
With ``test_mode`` at 0 the bypass leg is held at 0 in the netlist itself, so ``rst_n`` reaches only the asynchronous clears and the crossings check judges it as a reset crossing alone.
A multiplexer left to synthesis became an OA222 with a consensus term that kept a structural path from the port to the internal reset in functional mode.

Without the two plain stages an asynchronous assertion would reach the synchronous reset inputs at any point of a cycle.
The enables and address of the weight macro could then change inside a cycle and corrupt the word being written.

Each domain exports a registered ready flag, 0 in reset and 1 afterwards, which the other domain synchronizes.
A side that sees its peer not ready returns its half of the handshake to idle and abandons the operation it was waiting for.
After its own reset, a side starts (fabric) or answers (compute) a handshake only once the peer's half is idle.

.. list-table:: Effect of one reset alone
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - Own domain
     - Other domain
   * - ``rst_n``
     - The engine returns to IDLE. Points in flight are lost, including a point whose beats are partly sent. Counters are cleared, and all bank words are cleared in the 256 cycles after release. The weight memory keeps its contents, except that a word being committed can hold its old or its new value.
     - Registers keep their values. A weight access or counter read that is pending or arrives during the reset ends with ERROR. Because ``CTRL.enable`` is unchanged, an enabled engine starts again once the initial clear is done.
   * - ``hresetn``
     - CTRL returns to its reset value at the first edge of the internal reset, and SHIFT and MASK two cycles later. A pending access is abandoned. The staging register has no reset and keeps its data.
     - The cleared enable makes the engine drain as for a disable. Points in flight finish with the shifts and mask that the engine copied last (`Clocks`_ gives the copies after an enable that the reset meets). A weight commit in progress either writes its word with the intact staging data or leaves it unchanged.

The port-level view of these outcomes is given in *Dapitan-PFE Interface*, section Clocks and resets.

Minimum reset length
--------------------

Each of ``rst_n`` and ``hresetn`` must stay low for at least 25 ns with both clocks running.
A synchronous reset clears the pipelines of its domain at the first edge at which ``rst_int`` is high, so the length is set by the handshake.
The reset must last until the peer has seen it, dropped its half, and that drop has passed back through the resetting domain's own synchronizer.
Otherwise the synchronizer would come out of reset showing an idle peer that is still busy.
The table counts four edges for the internal reset, one edge for the registered ready flag, two synchronizer edges and one reaction edge on the peer side, two synchronizer edges on the way back, and one cycle of each receiving clock for sampling phase and metastability.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Step
     - ``hresetn`` low
     - ``rst_n`` low
   * - internal reset and ready flag, 5 edges of the own clock
     - 12.5 ns
     - 4.5 ns
   * - peer synchronizer and reaction, 3 edges of the peer clock
     - 2.7 ns
     - 7.5 ns
   * - return through the own synchronizer, 2 edges
     - 5.0 ns
     - 1.8 ns
   * - sampling phase, one cycle of each clock
     - 3.4 ns
     - 3.4 ns
   * - total
     - 23.6 ns
     - 17.2 ns

Both resets take the larger figure rounded up to 25 ns, which is 10 ``hclk`` cycles or 28 ``clk`` cycles.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 22 40

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
     - Notes
   * - ``func``
     - 0
     - 0
     - 909 ps or 833 ps by grade, and 2.5 ns
     - both set by case analysis
   * - ``shift``
     - 1
     - 1
     - both 10 ns
     - reset synchronizers bypassed, clock gates open, no macro accessed

Clock gating
------------

Every register group that holds its value under an enable runs on a gated clock.
Each gate is an integrated clock gate of the kit (pins CLK, ENA, SE, GCLK), ``ICGx2_ASAP7_75t_L`` as written and resized by layout, and its test enable SE is driven by ``scan_en``, so every flop shifts in the scan modes.
Where a register has a synchronous reset, the reset is part of its gate enable, so the reset reaches it through the gate.

The RTL instantiates the gates that carry a design decision, through ``pfe_clock_gate``.
Each bank wrapper gates its macro's clock with the access enable, and the weight memory wrapper gates the macro (and until release 1.4 its 256 capture flops), because the SRAM Liberty charges clock energy on each clock edge.
Each lane group gates its pipeline and holding registers.
The AHB subordinate gates the SHIFT and MASK registers and the read data register, which synthesis left on the free clock.
Synthesis infers a gate for every other group of four bits or more that loads under an enable, one gate for each enable and drive, each the same kit cell with its test enable on ``scan_en``.

Release 1.5 puts the data registers of units that stand still behind gates (*Dapitan-PFE Design Review*, section Release 1.5 plan).
Two rules decide what may be gated and on which enable.

- A data field may load only when the stage ahead of it holds valid data, if every reader of the field reads it only under its own stage's valid flag, or under a flag loaded from it. Binning's point and word fields, gather's ring, pair and offset fields and the requantizer's six stages follow this rule: each stage loads on the valid flag of the stage that feeds it (``read_valid``, ``data_valid``, ``compare_valid``, ``update_valid``; ``granted``, ``capture_valid``, a present center in a computing block; ``select_valid`` and the requantizer's valid pipeline).
- Any other register's enable is every condition under which its next value differs from its present one, reset included. Gather's copies of the two shift amounts and their masks load on reset or when the first copy differs from the amount, since all of them load together from the same amounts. A register whose value falls by itself (``blocked_banks``, ``pending_slots``, every stage's valid flag) stays on the free clock, since an enable taken from valid data alone would hold a stale 1: a point for bank 3 held for good at the head of the queue, or a pending slot that keeps ``front_idle`` low and the drain out of IDLE.

The window's dirty bits stay on the free clock. Release 1.5 tried an enable per row (reset, a set in the row, or the row's clear), but each bit has its own set, so synthesis gave no gate and the build measured no saving; a gate per row written in the RTL would put ``pfe_clock_gate`` into the window, which the window's proofs read without a model of the cell.

The final netlist of release 1.5 has 553 clock gates.
Nine of them gate the SRAM macros, and 9,600 of the 10,156 flops sit behind the other 544 (94.5%, run R17), where release 1.4 had 474 gates and 8,776 of 10,406 flops behind 465 (84.3%, run R16).
The registers listed below stay on the free clock.
The clock report holds the final netlist to this list by register name, and fails on any other flop that is not behind a gate.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - Class
     - Groups
     - Flops
     - Reason
   * - loads every cycle
     - 74
     - 175
     - valid flags and flag pipelines, the MAC issue and lane stages and the weight address stage, the requantizer's shift copies, registered bus responses, the AHB hold count and the feature FIFO count
   * - per-bit flags
     - 1
     - 256
     - the window's dirty flags, each set alone and cleared by row, so synthesis gives no gate
   * - clears itself
     - 2
     - 24
     - ``blocked_banks`` and ``pending_slots``, whose bits fall when no point is in the stage they track
   * - under four bits
     - 34
     - 57
     - flags, pointers, short counters and the window's clear mask, whose bits each clear under their own select, where a gate costs as much area as the multiplexers that it saves
   * - state machines
     - 4
     - 15
     - state registers and the bank clear mask, which load in most states
   * - synchronizers and crossings
     - 21
     - 21
     - two-flop synchronizer stages and handshake flags, kept as plain flops for the crossing structure
   * - reset stages
     - 4
     - 8
     - the stages of the two reset synchronizers

The flop counts are those of the synthesis register record of release 1.5, whose flops the layout keeps.

The clock tree builder balances the gated branches with the free clock, and the clock report gives insertion delay and spread for both kinds of branch.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 16 20 18 8 38

   * - Group
     - Macro
     - Size
     - Count
     - Use
   * - image banks
     - ``fakeram_256x64``, 1RW
     - 16.72 x 42.0 um
     - 8
     - rolling window, 128 rings x 32 columns x 32 bits
   * - weight memory
     - ``fakeram7_64x256``, 1RW
     - 33.25 x 46.8 um
     - 1
     - 24x64 INT8 weights, 64 biases, 64 scales

Each macro stands behind a wrapper (``pfe_bank``, ``pfe_weight_mem``) that holds its clock gate.
Each wrapper holds the macro's chip enable and write enable at 0 while ``scan_en`` is 1, because every clock gate is open in scan shift and the enables come from scan flops.
No scan-shift clock therefore accesses an array, and the weight memory keeps its contents through scan shift.
A capture cycle (``scan_en`` at 0) runs the functional logic from the shifted state and can still write a weight word.
All pins of a macro lie on one edge, the west edge in R0 and the east edge in MY.
The kit has no simulation model of ``fakeram7_64x256``, so the project keeps its own with the kit's pins.
Both macro views are typical only, so their timing carries a 10% derate at SS and FF, and any figure resting on them is an estimate.

Image banks
-----------

A pixel is 32 bits, {7'b0, valid, intensity[7:0], range[15:0]}, with the valid bit at bit 24.
Bank b holds the rings with ring[2:0] = b.
A bank word holds one ring at two adjacent columns, at word address {ring[6:3], column[4:1]}.
Bits 31:0 hold the even column (column[0] = 0) and bits 63:32 the odd column.
The three rings of a 3x3 neighborhood always fall in three different banks, so gather reads the three rows in one cycle.
Column pairs 16 apart share their words, so a pair must be cleared before the pair 32 columns later can use them.

Weight memory
-------------

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Words
     - Content
     - Field of channel or lane
   * - 0 to 47
     - word 24p + k holds the weights of input k for channels 32p to 32p + 31
     - byte l (bits 8l+7:8l) is channel 32p + l, signed
   * - 48 to 55
     - word 48 + i holds the biases of channels 8i to 8i + 7
     - channel 8i + j in bits 32j+23:32j, signed 24-bit, bits 32j+31:32j+24 ignored
   * - 56 to 59
     - word 56 + i holds the scales of channels 16i to 16i + 15
     - channel 16i + j in bits 16j+15:16j, unsigned 16-bit
   * - 60 to 63
     - unused
     -

The lane array reads one weight word per cycle while a point is in progress.
The biases and scales are therefore copied into a requantization table of registers each time the engine is enabled (12 reads).


Units
=====

The planned counts total about 50,500 cells against the estimate of 48,000 for the whole block.
The trial synthesis gave 42,010 cells at 909 ps (flat, with every register kept). The lane array came out at 0.6 times its share, because its 8x8 products and 24-bit adders map to fewer cells than planned. Requantization came out at 1.8 times, because its table of 64 biases and 64 scales (2,560 flops) and two 25x16 multipliers pipelined over several stages were underestimated. The total lies within 1% of the plan, so the planned size stands. A trial synthesis count far from the plan is first examined for waste in the RTL and the synthesis settings, and only a count that stays off with the function complete moves the planned size.

.. list-table::
   :header-rows: 1
   :widths: 20 56 12 12

   * - Module
     - Job
     - Planned cells
     - Trial synthesis
   * - ``pfe_point_in``
     - port register, field decode, return mask, window check
     - 600
     - 1,122
   * - ``pfe_binning``
     - read-compare-write of each point, forwarding from writes in flight, bank requests
     - 3,000
     - 902
   * - ``pfe_bank_array``
     - eight ``pfe_bank`` wrappers with their arbiters (binning, then clear, then gather)
     - 3,000
     - 573
   * - ``pfe_window``
     - tail and head, pair flags, closing, retiring, clearing, initial clear
     - 800
     - 1,961
   * - ``pfe_gather``
     - neighborhood reads, offsets with rounding and saturation, feature FIFO
     - 4,000
     - 5,895
   * - ``pfe_weight_mem``
     - weight macro wrapper and the macro's clock gate
     - 300
     - 273
   * - ``pfe_lane_array``
     - 32 INT8 multiply-accumulate lanes in four ``pfe_lane_group`` instances, 24-bit accumulators, group weight and input registers, holding register
     - 17,700
     - 10,887
   * - ``pfe_mac_ctrl``
     - step and pass sequencing, weight addresses, accumulator clear and capture
     - 500
     - 866
   * - ``pfe_requant``
     - two ``pfe_requant_unit`` instances, table of biases and scales
     - 7,000
     - 12,606
   * - ``pfe_feature_out``
     - two-point output buffer, four beats per point, TUSER
     - 2,000
     - 3,448
   * - ``pfe_engine``
     - engine states, host operations, shift and mask copies, table load
     - 600
     - 1,053
   * - ``pfe_ahb_regs``
     - AHB-Lite subordinate, control and status registers, weight staging and read-back
     - 2,500
     - 1,065
   * - ``pfe_reset_sync``, ``pfe_sync_bit``, ``pfe_cdc_handshake``, ``pfe_clock_gate``
     - reset synchronizers, bit synchronizers, four-phase handshake, clock gate wrapper
     - 500
     - 55 (plus 1,295 of top-level glue)
   * - after synthesis
     - buffers, hold repair and clock tree
     - 8,000
     - counted in the layout runs


Binning pipeline
================

Binning is a fixed pipeline that accepts one point per cycle, except for one cycle behind the point that opens an empty window.
A point passes through the following stages in order.

Cycle 0 is the cycle in which a point sits in the port register and is accepted into binning.

#. The port register takes the transfer and decodes its fields.
#. A point with range 0 or with a tag whose mask bit is 0 is dropped and counted as masked. The window classifies the others as in the window, ahead or late (see `Window`_). A late point is dropped and counted, and a point ahead holds the port.
#. The point requests a read of bank ring[2:0] at word {ring[6:3], column[4:1]}.
#. The bank returns the word.
#. The depth test selects the stored word and decides the addressed half.
#. The whole word is written back with the winning half.

The stages fall on these cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Cycle
     - Stage
     - Work
   * - 0
     - port
     - window class and bank-conflict check; the point waits here while its bank is the one written in cycle 1
   * - 1
     - read
     - read request to the bank, which samples it at the end of the cycle
   * - 2
     - data
     - the bank word is selected and registered, and the 11-bit address is compared with the two points ahead
   * - 3
     - compare
     - newest forwarded word or bank word, depth test on the addressed half, merged word registered (the one-cycle loop)
   * - 4
     - write
     - the merged word is written if the new point won, and lands at the end of the cycle

A write therefore lands four cycles after acceptance, inside the seven allowed.
The port register is a three-entry queue, so up to two more transfers can be accepted after a point stalls before ``s_axis_tready`` falls.

The write of a point lands no later than seven cycles after the point is accepted, counting the port register and the bank read.
The depth test compares the point's 11-bit address {bank, word} against every write that lands after the point's own bank read and takes the newest match, or the bank data if none matches.
On the addressed half, an invalid stored half always loses, a smaller range wins, and on equal ranges the stored pixel stays.
That decision is a one-cycle loop through its own register, with no multicycle path and no retiming.
A point whose bank read would meet a write in flight to the same bank is held at the port for as long as any such conflict remains.
Each bank grants one access per cycle, to binning first, then clear, then gather.

After a compute reset the window clears all 256 words of each bank before the port can accept.


Window
======

The window holds the columns tail to tail + 31 as 16 column pairs, where the tail is even.
Each pair has a flag that says it holds at least one pixel.
Column distances d = (column - tail) mod 65536 are classed as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Distance
     - Class and action
   * - d < 32
     - In the window. The point is binned unless its pair is closed, and then it is late.
   * - 32 <= d < 32768
     - Ahead. The head moves to the point's column, and the point holds the port until its column lies within tail to tail + 31.
   * - d >= 32768
     - Late. The point is dropped and counted.

The window is empty after a reset, an enable, a frame end and a disable.
The first binned point into an empty window sets the tail to its column with bit 0 cleared, and the head to its column.
A binned or ahead point beyond the head moves the head to its column.
A masked or late point never moves it.
The pair of columns 2q and 2q + 1 closes once the head has passed its odd column by two, that is once head - (2q + 1) >= 2 in window distance.
A point for a closed pair is late.

Gather starts on a closed pair q only once pair q + 1 is also closed and all writes accepted before pair q + 1 closed have landed, because column 2q + 1 needs column 2q + 2 as its right neighbor.
Pair q is cleared only after pair q + 1 has been gathered, because that gather reads column 2q + 1 as a left neighbor.
A pair that held no pixel retires without gather or clear.
The tail advances past each pair that has been cleared or retired.
While no pair holds a pixel, the tail moves next to the head in one step, so a point ahead waits only for the gather and clear of the pairs that hold pixels, whatever its distance.

Gather treats every neighbor whose column lies outside tail to tail + 31 at the time of its read as missing, whatever the bank returns.
This covers the case of an empty pair that has retired while its successor still needs it as left neighbor, whose words may already be reused.

A frame end or a disable flushes the window.
All pairs are closed and gathered in order, with neighbors beyond the frame reading as missing. Then all pairs are cleared and the window is left empty.
Every accepted transfer with ``s_axis_tlast`` = 1 starts a flush after its point is handled, even when that point was dropped.
The port accepts no point during a flush.


Gather
======

Gather walks a closed pair ring by ring from ring 0 to ring 127, and within a ring takes column 2q before column 2q + 1.
Pairs are gathered in column order from the tail, and only valid pixels are gathered.
Points leave the block in this order.
For the center pixel at ring r and column c, neighbor n = 0 to 7 sits at the offset (dr, dc) below.

.. list-table::
   :header-rows: 1

   * - n
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - (dr, dc)
     - (-1, -1)
     - (-1, 0)
     - (-1, +1)
     - (0, -1)
     - (0, +1)
     - (+1, -1)
     - (+1, 0)
     - (+1, +1)

Input 3n is the range offset of neighbor n, input 3n + 1 its intensity offset and input 3n + 2 its valid flag.
A neighbor is missing when its ring lies outside 0 to 127, its column lies outside the window, or its pixel is invalid, and then all three inputs are 0.
A present neighbor gives the offsets of `Arithmetic`_ and a valid flag of 1.

Each gathered pixel becomes one record in the feature FIFO (four entries or more) with the 24 inputs (input k at bits 8k+7:8k), ring, column and center range.


Gather latency
--------------

Cycles below are counted as in `Binning pipeline`_, from the cycle 0 of a point, in which it leaves the port register for its bank read.
A point reaches cycle 0 no earlier than the cycle after its transfer is accepted and the cycle after the point ahead of it left the port, and, behind a point that opened an empty window, no earlier than the second cycle after that point left the port.
It is held at the port in every cycle in which the point that reached cycle 0 three cycles earlier uses the same bank, whether or not that point writes its word, so a bank conflict holds a point for one to three cycles.
A point beyond the head moves the head at the end of its own cycle 0, never while it is held.
A point ahead of the window moves the head at the end of the first cycle in which it is the oldest point at the port.

The point that moves the head to column 2q + 5 or beyond closes pair q + 1, and the gather of pair q then starts in its cycle 3, when these conditions hold in its cycle 0:

- pair q is the tail pair, or the pair after a tail pair that has been gathered, and holds at least one pixel;
- no gather or clear is in progress, and the tail does not move in cycles 0 to 2;
- no point for pair q or q + 1 reached cycle 0 in cycles -3 to -1.

Otherwise the gather starts later, never earlier.
Gather takes three cycles for each ring of a group of eight rings, starting with the first group that holds a pixel, and the even column of a ring before the odd one.
The record of the first pixel of pair q, at ring r, is written to the feature FIFO in cycle 9 + 3 (r mod 8) + o, where o is 1 if that pixel lies in column 2q + 1 and column 2q of its ring holds no pixel, and 0 otherwise.
If the feature FIFO, the lane array and the output buffer are empty and ``m_axis_tready`` is 1, the lane array takes that record in the next cycle, and the first beat of the point is presented on the feature port in cycle 88 + 3 (r mod 8) + o, 78 cycles after the take.
A hold of the closing point by a bank conflict therefore delays the gather of pair q and its first beat by exactly the length of the hold.


Lane array and requantization
=============================

Each point runs two passes p = 0 and 1 of 24 steps k = 0 to 23.
A point starts only when the output buffer has a free entry, and points run back to back.
For step k of pass p the stages are these.

#. The lane controller counts step k and registers the address of weight word 24p + k into its address stage, which presents it to the macro one cycle later.
#. Each group of eight lanes registers its 64 bits of the macro's output (bytes 8g to 8g + 7 for group g), and the input byte k alongside. Since release 1.5 no register stands between the macro and the groups.
#. Each lane multiplies its weight byte (byte l for lane l, channel 32p + l) by the input byte, and registers the product.
#. Each lane accumulates, ``acc <= clear ? product : acc + product``, with clear at step 0.
#. In the cycle after step 23 the 32 accumulators are copied to the holding register, whether or not another pass follows.

For a step whose address sits on the macro pins in cycle c, the stages fall on these cycles.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - Work
   * - c - 1
     - step k in the controller; its address registered into the address stage, input byte k selected and registered
   * - c
     - weight address and enable on the macro from the address stage, which the macro reads at the end of the cycle; input byte and step flags in the issue stage
   * - c + 1
     - read data valid at the macro's outputs, carried by the bus to the four groups; input byte and step flags in the lane stage
   * - c + 2
     - group registers (64 weight bits of the macro's output and the input byte for each group of eight lanes)
   * - c + 3
     - 8x8 signed product registered
   * - c + 4
     - accumulator updated (the one-cycle loop)
   * - c + 5
     - holding register loaded after step 23
   * - c + 6 to c + 21
     - requantization takes channel i in cycle c + 6 + i, and its result leaves its pipeline six cycles later

Measured from the cycle in which a point is taken from the feature FIFO, the addresses go out in cycles 2 to 49, the holding register loads in cycles 30 and 54, and the four beats are ready in cycles 78 to 81.
Release 1.4 read the macro one cycle earlier (cycles 1 to 48) into 256 capture flops at the macro, and the group registers took them one cycle later, so every cycle counted from the step, and every port, is the same in both releases.
The path from the macro's clock pin through its outputs and the bus to the farthest group register has one cycle; on release 1.5's layout it keeps +470 ps at 833 ps (run R17), where the capture flops' path to the groups kept +620 ps in release 1.4.
Host read-back and the table load read the macro's outputs directly, as before.
The macro is shared with the host only in IDLE and LOAD, and the engine leaves DRAIN for IDLE only after the feature output has been idle with nothing reserved for seven cycles, so the address stage's extra cycle ends long before the host takes the macro.

The two requantization units take channels 32p to 32p + 15 and 32p + 16 to 32p + 31 from the holding register and finish them within the next 24 cycles.
Pass p fills beats 2p and 2p + 1 of the point's output buffer entry.
The output buffer holds two points.

Backpressure runs from ``m_axis_tready`` through the output buffer, the lane array start, the feature FIFO and gather to the window and ``s_axis_tready``.


Engine control
==============

The engine runs in the compute domain through four states.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - State
     - Behavior
   * - IDLE
     - Port closed. Host weight reads and writes are served. Goes to LOAD once the synchronized enable is 1 and the initial clear is done.
   * - LOAD
     - Copies range_shift, intensity_shift, requant_shift and the return mask into compute registers in its first cycle. The copies stay fixed until the next LOAD, and no fabric reset or register write changes them. It then reads weight words 48 to 59 into the requantization table. Goes to RUN after the twelfth read.
   * - RUN
     - The port may accept. Goes to DRAIN once the synchronized enable is 0.
   * - DRAIN
     - The port stays open in the first cycle, since its ready is registered, and is closed afterwards. Every point that the port has taken, one taken in that first cycle included, is binned or dropped before the window is flushed as for a frame end, because the flush starts only once the point input is idle with its port closed. The lane array, requantization and output buffer then empty, and the engine goes to IDLE.

An enable seen again during DRAIN takes effect once IDLE is reached.
A disable that comes while the engine is in LOAD lets the table load finish, and the engine then spends one cycle in RUN and drains, so the port is open for one cycle.
A 0 that is undone before LOAD ends, as the synchronized enable shows it, is never seen, and the run goes on with its copies.
Nothing can change in between, because SHIFT, MASK and weight accesses get ERROR while STATUS.idle reads 0.
Counter reads are served in any state.
A weight read or write that reaches the engine outside IDLE is answered with the error flag set.


Arithmetic
==========

Rounding to nearest even of x / 2^s, for a signed x and s >= 1, is defined with q = x >>> s (the floor), r = x - q * 2^s and h = 2^(s-1).
The result is q + 1 if r > h, or if r = h and q is odd, and q otherwise.
For s = 0 the result is x.
Saturation to INT8 clamps to -128 to 127.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Quantity
     - Definition
     - Widths
   * - range offset
     - sat8(rne((range_n - range_c) / 2^range_shift))
     - 17-bit signed difference, shift 0 to 15
   * - intensity offset
     - sat8(rne((intensity_n - intensity_c) / 2^intensity_shift))
     - 9-bit signed difference, shift 0 to 15
   * - product
     - weight x input
     - 8 x 8 bits signed, 16-bit result
   * - accumulator
     - sum of 24 products
     - 24-bit signed
   * - feature j
     - relu(sat8(rne(((acc + bias_j) x scale_j) / 2^requant_shift)))
     - 24-bit signed bias, 25-bit signed sum, 16-bit unsigned scale, 41-bit signed product, shift 0 to 31, result 0 to 127

The accumulator cannot overflow, because 24 products of at most 2^14 in magnitude sum to less than 2^19.


Sizes and margins
=================

Outline
-------

The core area is the synthesized standard-cell area with scan flops, plus the macro area, over a starting utilization of 53%, in a 4:3 rectangle.
The macros take 8 x 16.72 x 42.0 um plus 33.25 x 46.8 um, or 7,174 um2.
The plan's estimate of about 6,300 um2 of cells (0.13 um2 a cell on average) gives about 25,400 um2 of core, which is 184 x 138 um.
The trial synthesis area replaces the estimate, and the outline is fixed at RTL freeze.

RTL freeze is declared at commit fd2a9f9 of the repository.
Synthesis there gives 7,095.5 um2 of standard cells with scan flops, so the core is (7,095.5 + 7,174.0) / 0.53 = 26,924 um2 before it is snapped to the placement grid.
The outline is fixed at a die of 191.970 x 143.910 um (27,626 um2) and a core of 189.81 x 141.75 um (26,906 um2), with a core margin of 1.08 um, and the starting utilization is 53.04%.
A later RTL change needs a reason from a report, a review or a failing test, and keeps this outline.

The keep-out is an 18 x 18 um square at the southwest corner, reserved for the SoC's thermal and process monitor and its analog routing.
It holds no rows, cells, macros, pins or block shapes on M1 to M7 and their cuts.
From release 1.3 the block also keeps a clearance band along the square's two inner edges (x = 18 um and y = 18 um), since SoC metal drawn to the edge is wide.
The band of a metal is the largest spacing that the technology LEF asks of it next to a wide shape, 31 nm on M1 to M3 (end-of-line rules) and 72 nm on M4 to M7 (the spacing table), and a cut keeps the band of the wider of its two metals.

Bank channels
-------------

Each pair of banks is mirrored so that their pin edges face a shared channel, which holds the two bank wrappers, their share of the arbiters and the hold buffers on the macro inputs.
A bank has 74 signal inputs besides its clock (8 address, 64 data, write and chip enables), so a channel serves 148.
At the plan's average the bank array is about 390 um2 of cells, about 100 um2 per channel, and the hold buffers add about 13 um2.
At 50% local density that needs about 225 um2, or 5.4 um along the 42 um macro edge.
Channels are therefore at least 6 um wide.
A row of four banks with two channels is 4 x 16.72 + 2 x 6 = 78.9 um long, and the south row starts east of the keep-out.
The two rows leave a band of 138 - 2 x 42.0 = 54 um between them.

Weight bus
----------

The 256 ``rd_out`` pins of the weight macro lie at a 0.048 um pitch over 12.3 um of its 46.8 um pin edge.
Up to release 1.4, 256 capture flops (about 93 um2 of scan flops) sat at that span; release 1.5 removes them, and the bus runs from the pins to the lane groups.
At the plan's average the lane array is about 2,300 um2 of cells, or about 3,900 um2 at 60% density.
Stacked as four groups of eight lanes over about 80 um of height, centered on the ``rd_out`` span, that is a column about 48 um wide east of the macro.
Each group takes 64 bits of the word from the macro's outputs into its own register stage, so the longest weight wire runs about 40 um and the one cycle from the macro holds the macro's clock-to-output (218 ps in its typical-only view, derated at SS) and that wire, with no product logic on it.

East-west budget
----------------

With the weight macro centered on the die, its west edge lies about 75 um from the west edge.
The band logic west of it (point input, binning, window and gather, about 8,400 cells or 1,100 um2) then fills about a quarter of the band.
East of the macro's 33 um come the lane groups, about 48 um, which leaves about 27 um along the east edge.
Requantization and the output buffer need about 14 um of that at 60% density, over the full 138 um height.
With the macro centered vertically, its ``rd_out`` span lies about 46 to 58 um from the south edge in MY, so the lane column spans about 12 to 92 um.

Loop budgets
------------

Both one-cycle loops are timed against the compute clock.
The flop figures are for an LVT scan flop at SS from the kit's Liberty at moderate slew and load.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - clock period
     - 909
   * - setup uncertainty
     - -27
   * - flop setup
     - about -25
   * - flop clock to output
     - about -70
   * - 5% OCV on the launch clock and data path
     - about -41
   * - left for logic and wire
     - about 746

At the 1.2 GHz grade the period is 833 ps, and about 670 ps is left for logic and wire.

The depth-test loop runs from its decision register through the newest-match select over up to seven 11-bit compares, the 17-bit {valid, range} compare and the half select, back to the register.
The accumulate loop runs from the accumulator through the 24-bit add and the clear select, back to the accumulator.
Both loops are short in logic, so placement decides them.
The depth-test loop needs the banks close to the binning logic, and the accumulate loop needs each lane close to its group registers.
The bank outputs, the weight bus and the input broadcast are registered before they reach either loop.
Paths that start or end at a macro carry the 10% SRAM derate on top.
The run record gives each loop's worst setup slack at SS and hold slack at FF, with cell and wire delay shown separately.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 16 44 12 14 14

   * - Edge
     - Ports
     - Pins
     - Usable length
     - Average pitch
   * - west
     - point input
     - 67
     - 120 um
     - 1.8 um
   * - east
     - feature output
     - 163
     - 138 um
     - 0.85 um
   * - north
     - AHB-Lite, clocks, resets, scan
     - 124
     - 184 um
     - 1.5 um
   * - south
     - none
     - 0
     -
     -

The west edge loses the 18 um of the keep-out.


Floorplan
=========

Data flows from west to east.
The eight banks form two rows of four along the south and north edges of the west half, each pair mirrored about its channel.
The binning and window logic sit in the band between the rows, next to the point input pins, and gather sits at the east end of that band.
The weight macro stands in the middle of the die, mirrored (MY) so that its pins face east, with 3.6 um of the band left above and below it.
Its ``rd_out`` span lies 56 um above the south edge.

The macros and pins are fixed, and the standard cells are placed without regions or fences.
The placer puts the four lane groups east of the weight macro, spread across its ``rd_out`` span from 26 to 74 um above the south edge.
Requantization lies north-east of the lane groups, between 95 and 107 um, and the output buffer lies along the east edge next to the feature output pins.
The AHB registers, the weight staging register and the engine lie near the north edge above the weight macro, next to the AHB pins.
The table gives the median place of each unit's cells after placement (run R10).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Cells
     - x (um)
     - y (um)
   * - lane group 2
     - 2,727
     - 121
     - 26
   * - lane group 3
     - 2,761
     - 145
     - 30
   * - lane group 1
     - 2,586
     - 163
     - 47
   * - lane group 0
     - 2,607
     - 158
     - 74
   * - requantization, low and high channels
     - 3,734 and 3,739
     - 146 and 143
     - 95 and 107
   * - feature output
     - 3,196
     - 183
     - 64
   * - gather
     - 5,034
     - 53
     - 72

Guidance was left out because the loops and the weight bus meet without it and global routing ends without overflow.
In the routed layout the worst setup path into the accumulators, from the clear register of a lane group, keeps 76.8 ps at SS, the accumulate loop itself 80.6 ps and the weight bus 669.6 ps (run R10).

Signals route on M1 to M7.
The power grid uses the M1 and M2 rails and straps on M8 and M9, with vias stacked through the signal layers.
Rows stop where a rail or the 54 nm pads of its via stacks would reach into the keep-out's widest band, so the first row above the square (y = 18.09 um) has no part west of image bank 0, and the next one (y = 18.36 um) is the lowest there.
Its stacks' pads end 333 nm above the square.
The routing obstructions over the keep-out are the square grown by each layer's band.
The hand-off LEF obstructs the outline except the square on the implant layers and on M1 to M7 and their cuts, and the whole outline on M8 and M9, whose straps cross the square (*Dapitan-PFE Integration Notes*, section Placement in the SoC).
Macro grids reach the SRAM supply pins on M4.
The block's supply pins are its M9 straps.

The block is flat, so its own timing is its flat timing, and the IR-drop budget is not split between levels inside it.


Test and power intent
=====================

Full scan uses 16 chains, each within one clock domain, 15 on ``clk`` and one on ``hclk``.
Chains are stitched by location after a first global placement.
No chain ends on the first stage of a synchronizer, so no scan output is driven by a flop that samples an asynchronous signal.
The asynchronously cleared flops of the reset synchronizers stay out of the chains, because the kit has no scan flop with an asynchronous clear.

Cells may be LVT without limit, and SLVT cells must stay at or below 28% of the cell count, which is the product's leakage budget.

Static IR drop must stay within 3% of the supply on each rail.
Each image bank counts 1.5 mW and the weight macro 3 mW at 1.1 GHz, and the 1.2 GHz grade scales them with the clock to 1.64 mW and 3.28 mW.
Sign-off adds these figures, 15.00 mW at 1.1 GHz and 16.40 mW at 1.2 GHz, to what the macros' Liberty models draw on the workload (5.4 and 5.8 mW in release 1.5), and the grid is sized for the figure that sign-off counts.

Power
=====

Power is the sign-off's figure on the locked workload at TT with extracted parasitics, at each grade's clock.
The workload keeps the point input saturated, so the lane array sets the rate and binning, the window and gather stand still most of the time; the requantizer works 16 of every 24 cycles.
Release 1.5 recovers power with the function, the ports and the layout's frame unchanged (*Dapitan-PFE Design Review*, section Release 1.5 plan), by two changes of the RTL:

- the data registers of units that stand still sit behind clock gates, under the two rules of section Clock gating;
- the 256 capture flops at the weight macro are gone, and the lane groups' registers take the macro's outputs, with the address one cycle later (section Lane array and requantization).

``checks/power_breakdown.py`` sums the sign-off's per-instance table by unit and class and adds each grade's SRAM figures; its total must equal power_mw within 1%.
The table gives both releases at 1.1 GHz (runs R16 and R17; at 1.2 GHz every part scales by about 1.09).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part, mW
     - release 1.4
     - release 1.5
     - change
   * - SRAM figures of the limits
     - 15.000
     - 15.000
     - 0
   * - SRAM models (weight macro, image banks)
     - 5.361
     - 5.415
     - +0.054
   * - flops
     - 8.146
     - 6.465
     - -1.681
   * - clock-tree buffers
     - 3.493
     - 2.916
     - -0.578
   * - clock gates
     - 0.628
     - 0.719
     - +0.091
   * - combinational cells
     - 5.379
     - 5.201
     - -0.178
   * - power_mw
     - 38.008
     - 35.717
     - -2.291
   * - logic (all cells but the macros)
     - 17.647
     - 15.301
     - -13.3%

By unit the saving falls in gather (-0.55 mW), the weight macro's wrapper (-0.53 mW, the capture flops), the clock tree (-0.58 mW, with 1,074 fewer flops on the free clock and 63 fewer tree buffers), binning (-0.31 mW), requantization (-0.16 mW, flops -0.25 mW and its 36 new clock gates +0.15 mW) and the lane array (-0.13 mW).
Logic leakage is about 0.1 mW of the 1.26 mW leakage, most of which is the SRAM models', so a choice of Vt buys little.
The configurations bound power_mw at 36.6 mW (1.1 GHz) and 39.8 mW (1.2 GHz), the logic share 8% below release 1.4's.


Compact derivative
==================

Release 1.6 adds a second hard macro, ``pfe_compact``, for an SoC that runs the compute clock at 1.1 GHz and has less room (*Dapitan-PFE Design Review*, section Release 1.6 plan).
It has ``pfe``'s function, ports, register map and ID, and it is laid out from ``pfe``'s synthesized netlist, whose digest both digest files record, so no RTL, model or testbench changes and the synthesis stamp, which the 1.2 GHz constraints feed, stays as it is.
The derivative closes against 1.1 GHz (909 ps) in both modes with release 1.5's flow margins; the 1.2 GHz grade is not offered for it.
The flow and sign-off work on module ``pfe`` in ``build/pfe_compact``, and the hand-off views name the macro ``pfe_compact`` (section Hand-off views of the derivative).
``flow/settings_compact.tcl`` holds only what differs from ``pfe``'s settings, and ``make VARIANT=pfe_compact`` builds it; ``pfe``'s build, both grades, is not changed by it.

Outline of the derivative
-------------------------

The core is a 4:3 rectangle at 70% starting utilization of release 1.5's synthesized netlist with scan flops, plus the macros: (6,417.1 + 7,174.0) / 0.70 = 19,415.9 um2.
``flow/floorplan.py`` computes it from the netlist and the settings and snaps it to the site width (0.054 um) and the row height (0.27 um): a core of 160.920 x 120.690 um (19,421.4 um2, utilization 69.98%) and, with the 1.08 um margin, a die of 163.080 x 122.850 um (20,034.4 um2), 27.5% below release 1.5's 27,626 um2.
The locked limits bound the die at 21,600 um2 (65%), and the derivative's configuration holds the fixed outline as a goal with a minimum and a maximum.

Width and area budget
---------------------

Release 1.5's arrangement does not fit: two rows of banks leave 120.69 - 2 x 42.0 - 2 x 1.08 = 34.5 um between them, less than the weight macro's 46.8 um, and the floorplan script refuses it (trial 0 of run record R18).
The derivative keeps the two rows of four banks and moves the weight macro out of the band:

- Along the south edge, the keep-out and its halo take the core to x = 19.116 um, and the south row of four banks, in two mirrored pairs, runs to x = 100.312 um: 4 x 16.72 um of banks, two pin channels of 6.048 um (the specification's 6 um minimum, snapped to the site) and 2.16 um between the pairs, which is their two halos, so that no row is left between banks back to back.
- The north row starts at the core's west edge and runs to x = 82.276 um. The weight macro stands 2.18 um east of it, from x = 84.456 to 117.706 um and y = 56.16 to 102.96 um, mirrored (MY) so that its pins face east, with its ``rd_out`` span at y = 56.2 to 68.5 um, about the die's middle height (61.4 um).
- East of the weight macro and its halo, a column from x = 118.786 to 162.0 um, 43.2 um wide over the full 120.69 um height (5,214 um2), with the pocket south of the macro (about 880 um2) and the one north of it (about 590 um2), holds the lane groups, requantization and the output buffer: 4,167 um2 of final cells in release 1.5, about 62% of those 6,684 um2.
- The band between the bank rows, 32.5 um high and 82 um long with the bank channels, holds point input, binning, window, gather and the weight sequencer: 1,851 um2 of final cells in release 1.5 in about 3,000 um2.

Of the 19,421.4 um2 of core, the macros take 7,174.0 um2, their halos and the keep-out with its clearance about 1,486 um2, and 10,761.7 um2 of rows are left.
The synthesized cells with scan flops fill 59.6% of the rows at the start, and the final cells about 64%.
The placement density is therefore 0.72, above both, where release 1.5's 0.65 would have held the placer below the final fill.
The macros and pins are fixed and the cells are placed without regions or fences.
The placer puts the four lane groups south of the ``rd_out`` span and the weight macro, between y = 4 and 55 um (medians of group 0 to 3 at x, y = 111, 23; 81, 49; 146, 31; 135, 11 um), requantization north-east of them (low channels 121, 69; high channels 138, 96 um), the output buffer along the east edge (155, 73 um), and gather (42, 60 um), window (10, 43 um) and binning (19, 65 um) in the band next to the point input (run record R18, placed trial 2).
The weight bus therefore runs farther than in release 1.5, from the macro's pins south and east to the groups; its budget is its slack at SS, more than 500 ps in the routed layout.

Pins of the derivative
----------------------

The pins follow release 1.5's plan, spread by the same script to the new edges: the point input on the west edge beside the band, the feature output on the east edge level with the ``rd_out`` span, AHB-Lite above the weight macro with ``hclk`` and ``hresetn`` beside it, ``clk``, ``rst_n``, ``scan_en`` and ``test_mode`` at the middle of the north edge, and one pin pair for each scan chain above the strip of the die that the chain covers.
The 18 x 18 um keep-out with its clearance band stays at the southwest corner, open in the LEF as in release 1.5.

Grid of the derivative
----------------------

The grid is release 1.5's: M1 and M2 rails, M8 straps at 10.8 um and M9 straps at 5.4 um, vias stacked through the signal layers, macro grids on M5 over the SRAM pins.
The derivative's limits hold the block to 1.5% static drop per rail, leaving the SoC about what release 1.5 leaves it at 1.2 GHz (*Dapitan-PFE Integration Notes*, section Power of the derivative); the sign-off's drop of the derivative is in run record R18.

Derivative with 128-word memories
=================================

Release 1.7 adds a third hard macro, ``pfe_m128``, for an SoC whose memory set has no 256-word by 64-bit macro but a 128-word one, ``fakeram7_128x64`` (*Dapitan-PFE Design Review*, section Release 1.7 plan).
It is a drop-in for ``pfe``: the same function, ports, register map and ID, cycle for cycle at the ports, in the same outline with the same pins, so that the SoC swaps the macro without changing its own floorplan.
It closes against 1.1 GHz (909 ps) in both modes with release 1.5's flow margins; the 1.2 GHz grade is not offered, and its flat setup at 833 ps is reported only.
The derivative is synthesized from its own sources, which ``design_m128.json`` lists: ``rtl/`` with ``rtl/pfe_bank.sv`` replaced by ``rtl_m128/pfe_bank.sv``.
``pfe``'s and the compact derivative's sources, synthesized netlist and layouts are not changed by it, as their digest files record.
``flow/settings_m128.tcl`` holds only what differs from ``pfe``'s settings, and ``make VARIANT=pfe_m128`` builds it in ``build/pfe_m128``.

Split banks
-----------

.. list-table::
   :header-rows: 1
   :widths: 16 20 18 8 38

   * - Group
     - Macro
     - Size
     - Count
     - Use
   * - image bank halves
     - ``fakeram7_128x64``, 1RW
     - 16.72 x 21.6 um
     - 16
     - two halves a bank, split by depth
   * - weight memory
     - ``fakeram7_64x256``, 1RW
     - 33.25 x 46.8 um
     - 1
     - as release 1.5

The 17 macros take 7,334.5 um2 (release 1.5: nine, 7,174.0 um2).
A half has 138 signal pins on its west edge in R0, at a 0.144 um pitch over 19.9 um, with the same clock-to-output, pin energy and leakage figures as the 256-word macro.
The kit ships no model of ``fakeram7_128x64``, so the project keeps its own.

Address bit 7 (ring[6]) picks the half: the low half holds rings 0 to 63 and the high half rings 64 to 127.
Each half has its own clock gate on ``enable & ~address[7]`` or ``enable & address[7]``, so that only the addressed half is clocked, and its chip enable is the same signal held at 0 in scan shift (section Memories).
The halves share address bits 6:0, write enable and write data.
The read select ``read_high`` loads address bit 7 on every access to the bank and picks the output of that half.
Since each half holds its output between its own accesses, the bank holds its read data between accesses exactly as a 256-word memory does, and the bank array, binning and gather see one 50-bit bus a bank as in release 1.5.
The select and its multiplexers are placed in the channel beside their stack (run record R19).
``read_high`` has no clock gate (checks/free_clock_registers.txt).

Height budget
-------------

Stacking two halves in a bank's place keeps release 1.5's arrangement: two rows of four banks along the south and north edges, in mirrored pairs with pin edges facing a channel, read data facing the band, the weight macro in the band between the rows with its pins east.

- A half's outermost read pin (``rd_out[0]``) lies 0.048 um inside its edge, where an abutting half's M4 obstruction leaves less than the 0.072 um M4 spacing, so abutted halves (43.2 um stacks) left pin access faults at every seam (trial 1 of run record R19).
- Macros stand on the site and row grid and on the M4 tracks, so with both halves turned alike the least gap is 2.16 um, the lowest common multiple of the 0.27 um row and the 0.048 um track. The gap is the two halves' halos, so no row is left in it. A stack is 2 x 21.6 + 2.16 = 45.36 um.
- The south row runs from y = 1.08 to 46.44 um and the north row from 97.2 to 142.56 um, so the band is 50.76 um high. The weight macro with its halos needs 48.96 um, and stands at y = 47.52 to 94.32 um, 1.8 um below the north row's halo.
- A mirrored stack, the outer half flipped so that pin-free ends meet, needs a 1.08 um gap to keep both halves on the tracks (44.28 um stacks), but it puts the outer half's read data at the die's edge, and its global route ended with more overflow than release 1.5's (trial 3).

Channel budget
--------------

A channel serves two stacks, four halves of 138 pins each, so its width comes from the pin escapes rather than from the cells.
The halves' M4 pins, at 0.144 um, leave two free tracks between pins, so every pin turns onto a vertical layer next to the edge.
On M3 and M5 (0.036 and 0.048 um pitch, about 48 vertical tracks a micron) at half use, 138 escapes take 5.7 um beside each stack edge, 11.4 um for the two edges of a channel.
The channel's cells, about 80 a bank (50 select multiplexers, the select register, two clock gates and the hold buffers on the memory inputs), take about 1.5 um more at 50% local density.
The channel is therefore 12.96 um, 240 sites; with abutted stacks, 15.12 um channels left the same pin access faults as 12.96 um ones (trial 1).
Of the long nets, a stack sends about 112 to the band (58 shared address, write-enable and data nets, 50 select outputs and four enables), 224 a channel against release 1.5's 220.
The south row runs from the keep-out's halo at x = 19.116 um to 115.216 um and the north row from 1.08 to 97.18 um, leaving 74.7 um of core east of the south row.

Pins, grid and timing of the drop-in
------------------------------------

The die is release 1.5's, 191.970 x 143.910 um, with the 18 x 18 um keep-out and its band open in the LEF.
``flow/floorplan.py`` takes the pins from release 1.5's plan, shape for shape, rather than computing them again, and refuses a plan whose outline differs.
The synthesized netlist with scan flops fills 6,418.1 um2, so the starting utilization with the macros is 51.1% (release 1.5: 50.5%), and the placement density stays 0.65.
The grid is release 1.5's with the macro grid over all 17 macros; the limits hold the static drop to 1.36% per rail, release 1.5's worst, so that the SoC keeps its 1.64% (*Dapitan-PFE Integration Notes*, section The derivative with 128-word memories).
The grid's short M9 straps over the gaps between back-to-back banks follow the banks, so they differ from release 1.5's, while the 35 full-height straps of each rail are alike.
The constraints ``constraints/pfe_m128_*.sdc`` derate both memories by their own names and stop if a name matches no library cell.
The bank read path reaches the depth test only through ``compare_word``, so it starts no loop path; the loop report gives it apart, from each half's clock pin through the select to ``compare_word`` and to the gather registers, as it gives the weight bus.

Power of the drop-in
--------------------

The Liberty view of each half carries 128.9 uW of leakage, as the 256-word macro does, so the eight added halves add 1.031 mW to the models.
The sign-off bounds ``power_mw`` at 37.6 mW, release 1.5's 36.6 mW plus that leakage, and the limits count 0.75 mW a half, 1.5 mW a bank as before.
The logic share (``power_mw`` less the SRAM figures and the SRAM models) must stay within 2% of release 1.5's 15.301 mW; the power breakdown splits the SRAM models into leakage, clock pin and input pins, so that each difference from ``pfe`` has its cause (run record R19).
