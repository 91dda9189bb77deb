=====================
Dapitan-PFE Interface
=====================

Dapitan-PFE takes lidar points on a 64-bit AXI4-Stream subordinate port on its west edge and sends 64 INT8 features per point on a 128-bit AXI4-Stream manager port on its east edge.
A host configures it and loads its weights through an AHB-Lite subordinate on the north edge.
The point and feature ports run on the compute clock ``clk`` and the AHB-Lite port on the fabric clock ``hclk``.
The internal design, the window rules and the arithmetic are specified in *Dapitan-PFE Specification*.


Ports
=====

Every output comes straight from a register, except ``scan_out``, which stays low until the chains are stitched.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 9 8 51

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - north
     - compute clock, 909 ps (1.1 GHz grade) or 833 ps (1.2 GHz grade)
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - compute reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - north
     - fabric clock, 2.5 ns
   * - ``hresetn``
     - in
     - 1
     - async
     - north
     - fabric reset, active low
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - point valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - west
     - point ready
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk``
     - west
     - point word
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - west
     - last point of a frame
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - east
     - feature beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - east
     - feature beat ready
   * - ``m_axis_tdata``
     - out
     - 128
     - ``clk``
     - east
     - 16 features
   * - ``m_axis_tuser``
     - out
     - 32
     - ``clk``
     - east
     - ring, column field, center range
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - east
     - 1 on beat 3 of a point
   * - ``hsel``
     - in
     - 1
     - ``hclk``
     - north
     - subordinate select
   * - ``haddr``
     - in
     - 12
     - ``hclk``
     - north
     - byte address within the 4 KiB window, word aligned
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - north
     - transfer type
   * - ``hwrite``
     - in
     - 1
     - ``hclk``
     - north
     - 1 for a write
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - north
     - transfer size, 3'b010 only
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - north
     - write data
   * - ``hready``
     - in
     - 1
     - ``hclk``
     - north
     - previous transfer complete on the bus
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - north
     - transfer complete
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - north
     - read data
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - north
     - 1 for ERROR
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - north
     - 1 in scan modes, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - north
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - north
     - chain outputs

.. list-table:: External timing in functional mode
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Clock
     - Input and output delay
   * - ``s_axis_*``
     - ``clk``
     - 360 ps
   * - ``m_axis_*``
     - ``clk``
     - 455 ps
   * - AHB-Lite
     - ``hclk``
     - 1.1 ns
   * - all ports in scan shift
     - 10 ns on both clocks
     - 4 ns

The delays are absolute and the same at both grades of the compute clock.
The grade is the clock at which the SoC runs the block, 1.1 GHz (909 ps) or 1.2 GHz (833 ps), and one layout serves both (*Dapitan-PFE Integration Notes*, section Grades).


Clocks and resets
=================

``clk`` and ``hclk`` are asynchronous to each other, and both must run while either reset is low.
Either clock can stop while both resets are high.
Its domain holds its state, and a weight commit, weight read or counter read waits until ``clk`` runs again.
``rst_n`` and ``hresetn`` can be asserted and released at any time, and each must stay low for at least 25 ns.
The derivation of that figure is given in *Dapitan-PFE Specification*, section Minimum reset length.
A reset takes effect inside the block within four cycles of its own clock after the port falls, and ends on the fourth edge after the port rises.

No port accepts a transfer while the logic behind it is in reset.
While the compute domain is in reset, ``s_axis_tready`` and ``m_axis_tvalid`` are 0, and a weight access or counter read gets ERROR.
A point accepted between the fall of ``rst_n`` and the internal reset is lost, and a point whose beats are partly sent is cut short without ``m_axis_tlast``.
While the fabric domain is in reset, ``hreadyout`` is 1 and the subordinate takes no transfer, with the exception described under `First cycles after a reset`_.
After power-up the subordinate can start as if it held a transfer. It drops that state within four cycles of the internal reset, and ``hreadyout`` is 1 from then on.
The control and status registers stay accessible while only the compute domain is in reset.

.. list-table:: One reset alone, as seen at the ports
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Ports of the reset domain
     - Ports of the other domain
   * - ``rst_n``
     - Both stream ports close. ``s_axis_tready`` stays 0 until the 256-cycle initial clear has ended and the engine has reached RUN. The counters read 0 afterwards.
     - STATUS shows the compute domain in reset. A pending or new weight access or counter read ends with ERROR. CTRL, SHIFT and MASK keep their values, so an enabled block resumes on its own after the initial clear, with the weights it held.
   * - ``hresetn``
     - CTRL, SHIFT and MASK return to their reset values. A transfer in progress is abandoned.
     - The cleared enable disables the engine as a write of 0 does (see `Register map`_). The points that the port takes until it closes are binned or dropped with the shifts and mask that the engine copied last, and the window is then flushed. An enable that the reset meets leaves the copies given in *Dapitan-PFE Specification*, section Clocks. The stream ports then stay idle until the host enables the block again.


Point input
===========

.. list-table:: Point word ``s_axis_tdata``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 15:0
     - range in 4 mm steps, 0 for no return
   * - 23:16
     - intensity
   * - 30:24
     - ring, 0 to 127
   * - 31
     - reserved, ignored
   * - 47:32
     - azimuth column, counting modulo 65536
   * - 49:48
     - return tag
   * - 63:50
     - reserved, ignored

A transfer takes place at a ``clk`` edge at which ``s_axis_tvalid`` and ``s_axis_tready`` are both 1.
The source must hold ``s_axis_tvalid``, ``s_axis_tdata`` and ``s_axis_tlast`` stable from the cycle it raises ``s_axis_tvalid`` until the transfer.
``s_axis_tready`` does not depend on ``s_axis_tvalid`` in the same cycle and can rise or fall without a transfer.
It is 0 in reset, during the initial clear, outside RUN, during a window flush, while binning holds a point at the port (a bank conflict, or a point ahead of a full window), or for one cycle behind the point that opens an empty window.
It is registered, so it rises and falls one cycle after the engine enters and leaves RUN.

A point with range 0, or with a tag whose bit is 0 in the return mask copied at enable, is dropped and counted as masked.
A point for a closed pair, or with a column behind the window's tail (a distance of 32768 or more modulo 65536), is dropped and counted as late.
The window classes are defined in *Dapitan-PFE Specification*, section Window.
The distance is taken from the tail, and the tail can lag the first open pair by up to 15 pairs while gather and clear catch up.
A point whose distance from the first open pair lies from 32738 to 32767 can therefore be late or ahead, depending on that timing, and either outcome is allowed.
After a transfer with ``s_axis_tlast`` = 1, ``s_axis_tready`` falls at once and stays 0 until the flush has ended, which takes at least three cycles.
Every accepted transfer with ``s_axis_tlast`` = 1 flushes the window after its point is handled, whether that point was binned or dropped.

Four 32-bit counters wrap at 2^32 and are cleared only by the compute reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Counter
     - Counts
   * - ACCEPTED
     - transfers accepted on the point input
   * - MASKED
     - points dropped for range 0 or a masked tag
   * - LATE
     - points dropped as late
   * - OUTPUT
     - points whose fourth beat has left


Feature output
==============

Each gathered pixel leaves as four beats, 0 to 3, in the order in which gather visits it (pair by pair, ring 0 to 127 within a pair, the even column before the odd one).
Beat b carries channels 16b to 16b + 15, with channel 16b + j in ``m_axis_tdata[8j+7:8j]`` as an unsigned value from 0 to 127.
``m_axis_tlast`` is 1 on beat 3 only.

.. list-table:: ``m_axis_tuser`` on every beat
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 6:0
     - ring
   * - 15:7
     - column field, column[8:0] on beats 0, 2 and 3, {2'b00, column[15:9]} on beat 1
   * - 31:16
     - range of the center pixel

The receiver forms the 16-bit column from beats 0 and 1.

A beat is transferred at a ``clk`` edge at which ``m_axis_tvalid`` and ``m_axis_tready`` are both 1.
Once ``m_axis_tvalid`` is 1 it stays 1, with ``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast`` unchanged, until the beat is taken, unless the compute domain enters reset.
``m_axis_tvalid`` can be 0 between beats, also within a point.
``m_axis_tready`` can be held low for any time, and the block then stops taking points without losing any.


AHB-Lite subordinate
====================

A transfer is an address phase at an ``hclk`` edge with ``hsel`` = 1, ``htrans[1]`` = 1 and ``hready`` = 1.
Only aligned 32-bit word transfers are supported.
A transfer with ``hsize`` other than 3'b010 gets ERROR and changes nothing.
A word transfer with ``haddr[1:0]`` other than 0 gets ERROR and changes nothing too (from revision 1.2, ID 0x5046_0012).
This holds at every address, the weight window included, in every state, and for a transfer held through the end of a fabric reset (see `First cycles after a reset`_).
Revision 1.1 does not decode ``haddr[1:0]`` and serves an unaligned word transfer at the aligned word.
OKAY is given after zero or more wait states, during which ``hreadyout`` is 0 and ``hresp`` is 0.
ERROR takes two cycles, the first with ``hresp`` = 1 and ``hreadyout`` = 0 and the second with ``hresp`` = 1 and ``hreadyout`` = 1.
A transfer that gets ERROR changes no register and no memory word.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 12 11 7 8 34 28

   * - Address
     - Name
     - Access
     - Reset
     - Fields
     - Wait states and errors
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] enable
     - none
   * - 0x004
     - SHIFT
     - RW
     - 0
     - [3:0] range_shift, [11:8] intensity_shift, [20:16] requant_shift
     - none, write gets ERROR while CTRL.enable = 1 or STATUS.idle = 0
   * - 0x008
     - MASK
     - RW
     - 0xF
     - [3:0] return mask, bit t = 1 bins tag t
     - none, write gets ERROR while CTRL.enable = 1 or STATUS.idle = 0
   * - 0x00C
     - STATUS
     - RO
     - see below
     - [0] idle, [1] running, [2] compute in reset
     - none, write ignored with OKAY
   * - 0x010
     - ACCEPTED
     - RO
     - 0
     - counter
     - read waits for the compute domain, ERROR while it is in reset, write ignored with OKAY
   * - 0x014
     - MASKED
     - RO
     - 0
     - counter
     - as ACCEPTED
   * - 0x018
     - LATE
     - RO
     - 0
     - counter
     - as ACCEPTED
   * - 0x01C
     - OUTPUT
     - RO
     - 0
     - counter
     - as ACCEPTED
   * - 0x020
     - ID
     - RO
     - 0x5046_0014
     - [7:0] revision, [31:16] part number
     - none, write ignored with OKAY
   * - 0x024 to 0x7FC
     -
     -
     -
     - reads 0, writes ignored
     - none
   * - 0x800 to 0xFFC
     - WEIGHT
     - RW
     - none
     - word haddr[10:5], part haddr[4:2], bits 32 x part + 31 to 32 x part of the word
     - see `Weight memory window`_

Bits not listed read 0 and are ignored on write.
STATUS.idle is 1 when the engine is in IDLE with the initial clear done, STATUS.running is 1 in RUN, and STATUS.compute-in-reset is 1 while the compute domain is in reset.
STATUS.running and STATUS.compute-in-reset lag the compute domain by up to three ``hclk`` cycles.
STATUS.idle also reads 0 in a read whose address phase falls on the edge that ends the data phase of a write changing CTRL.enable and in the seven cycles after it, and after a fabric reset up to the eleventh ``hclk`` edge after ``hresetn`` rises.
This keeps SHIFT, MASK and weight accesses out while the engine may still be copying the registers or leaving IDLE.
A counter read returns the count at the cycle in which the compute domain samples the request.

Writing CTRL.enable to 0 closes the point input, drains the points in flight and the window, and then STATUS.idle returns to 1.
The port takes no transfer after the fifth ``clk`` edge that follows the end of the write, or the fifth ``clk`` edge that follows the fourth ``hclk`` edge after ``hresetn`` falls, unless the engine is in LOAD when it sees the enable at 0.
Every point taken until then is binned or dropped in the window that the drain flushes.
An engine in LOAD finishes the table load first and then opens the port for one cycle before it drains, or stays in RUN if it sees the enable at 1 again by then (*Dapitan-PFE Specification*, section Engine control).

Block identity
--------------

ID reads the same value at any time, whatever the state of the compute domain.
Its part number is fixed in the RTL and the base layers.
Its revision is ``{major, minor}``, four bits each.
Every macro of release 1.8 reads 0x14. Earlier releases read their own revision, as the table below gives.
Each revision bit comes from one of two tie cells, one of each value, placed side by side in the layout.
A later revision that changes only metal moves the bit's connection to the other tie, so software can tell it from the base release.

The revision counts changes of function, not layouts.
Release 1.4 is release 1.3's function (the same RTL, model and testbench), laid out again on every layer and closed at 1.2 GHz.
Software finds the same block, so release 1.4 reads 0x5046_0013, as release 1.3 does.
The two layouts are told apart by the digests of their final DEF and netlist, release 1.3's in ``runs/r15_release.rst`` and release 1.4's in ``runs/r16_release.rst``, not by a register.
Release 1.5 keeps that function cycle for cycle at the ports and recovers power inside: registers of idle units sit behind clock gates and the weight macro's capture stage is gone, with the weight address presented one cycle later so that no port sees a change.
It reads 0x5046_0013 for the same reason, and its digests are in ``flow/release_1_5.sha256``.

Release 1.6 adds a second macro, ``pfe_compact``, laid out from release 1.5's synthesized netlist in a smaller outline and signed off at 1.1 GHz; release 1.5's ``pfe`` stays as it is.
Both macros have the same function, ports and register map, and in release 1.6 both read 0x5046_0013.
Release 1.7 adds a third, ``pfe_m128``, with the image banks in 128-word memories, the same function, ports, register map and ID, cycle for cycle at the ports, in ``pfe``'s outline and pin plan.
Revision numbers count changes of function and are shared by the macros: a change of function made to one macro only takes a number that the others never use, and the table below says which macro carries it.

Release 1.8 changes the function of every macro on all layers, ``pfe`` at both grades, ``pfe_compact`` and ``pfe_m128``, as the table below gives.
Their digests are in ``flow/release_1_8.sha256``, ``flow/compact_1_8.sha256`` and ``flow/m128_1_8.sha256``.
A metal-only change of release 1.8 would read 0x15.

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 58

   * - Bits
     - Field
     - Value
     - Meaning
   * - [31:16]
     - part number
     - 0x5046
     - Dapitan-PFE
   * - [15:8]
     - reserved
     - 0
     -
   * - [7:4]
     - major revision
     - 1
     - base layers of release 1
   * - [3:0]
     - minor revision
     - 4
     - release 1.8, built on all layers, every macro

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Release
     - ID
     - Change
   * - 1.0
     - 0 (no ID register)
     - first release
   * - 1.1
     - 0x5046_0011
     - reset bypass in kit cells, spare cells and the ID register
   * - 1.2
     - 0x5046_0012
     - metal only on 1.1: an unaligned word transfer gets ERROR
   * - 1.3
     - 0x5046_0013
     - all layers: 1.2's change in the RTL, and the southwest keep-out open to the SoC with a clearance band
   * - 1.4
     - 0x5046_0013
     - same function as 1.3, a new layout on every layer closed at 1.2 GHz and signed off at 1.1 and 1.2 GHz; told apart from 1.3 by its digests, not by ID
   * - 1.5
     - 0x5046_0013
     - same function and ports as 1.3, cycle for cycle; power recovered by clock gates on idle registers and one weight register stage fewer, on a new layout in release 1.4's frame; told apart by its digests, not by ID
   * - 1.6
     - 0x5046_0013
     - a second macro, ``pfe_compact``, with release 1.5's function, ports and synthesized netlist in a 163.08 x 122.85 um outline, signed off at 1.1 GHz only; ``pfe`` is release 1.5's; the two are told apart by their names and digests (``flow/release_1_5.sha256``, ``flow/compact_1_6.sha256``), not by ID
   * - 1.7
     - 0x5046_0013
     - a third macro, ``pfe_m128``, a drop-in for ``pfe``: release 1.5's function, ports and register map, each image bank in two 128-word memories, synthesized from its own sources and laid out in ``pfe``'s outline and pins, signed off at 1.1 GHz only; ``pfe`` and ``pfe_compact`` are releases 1.5's and 1.6's; told apart by name and digests (``flow/m128_1_7.sha256``), not by ID
   * - 1.8
     - 0x5046_0014
     - all layers, every macro: a point taken as the drain starts is handled in the drained window, no macro is accessed in scan shift, and a fabric reset clears SHIFT and MASK after CTRL.enable

Weight memory window
--------------------

Word w of the weight memory is written as eight 32-bit parts at 0x800 + 32w + 4p, for p = 0 to 7, with part 7 last.
A write of parts 0 to 6 loads that part of a single 256-bit staging register with no wait states, whatever word address it carries.
A write of part 7 loads part 7 and commits the whole staging register to word w, holding ``hreadyout`` at 0 until the transfer between the clocks has completed.
The next transfer, an enable included, therefore finds the word in place.
A lone part-7 write commits whatever the staging register holds, and the staging register has no reset.

A read of any part fetches word w from the memory with wait states and returns part p.

A weight access, read or write of any part, gets ERROR while CTRL.enable = 1, while STATUS.idle = 0, while the compute domain is in reset, or when the compute domain answers that its engine is not in IDLE.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Two points for one pixel
     - The smaller range is kept. On equal ranges the pixel stored first stays. A point with range 0 is dropped at the port and not compared. The outcome is the same at any spacing between the points.
   * - Points for the two columns of one bank word
     - Each half is decided on its own, and both are kept.
   * - A point and a write in flight to the same bank
     - The port is held until no conflict remains. No point is lost.
   * - Binning, clear and gather on one bank in one cycle
     - The bank serves binning, then clear, then gather. The order affects only timing.
   * - Gather and binning on one word
     - They cannot meet. Gather reads only closed pairs whose writes have landed, and a point for a closed pair is late.
   * - Clear and binning on one word
     - They cannot meet. A pair is cleared before the pair 32 columns later can be binned, because a point for that pair is ahead until the tail moves past the cleared pair.
   * - Weight access while the engine is enabled or not idle
     - ERROR, and nothing changes.
   * - SHIFT or MASK write while CTRL.enable = 1 or STATUS.idle = 0
     - ERROR, and nothing changes.
   * - SHIFT or MASK write after a short enable pulse
     - ERROR until the run started by the pulse has drained and STATUS.idle reads 1. A write after that completes, and the new value takes effect at the next enable.
   * - CTRL.enable written to 1 right after a weight commit
     - The engine loads the committed word, because the commit held the bus until the word was written.
   * - Frame end carried by a dropped point
     - The window is flushed as for any frame end.
   * - Enable cleared mid-frame
     - Every point that the port takes until it closes is binned or dropped, and the window is then flushed as for a frame end. Points not yet accepted wait at the port.
   * - Counter read while running
     - Served, with the count sampled by the compute domain.


First cycles after a reset
--------------------------

After ``rst_n`` rises, the point input stays closed through the 256-cycle initial clear and until the engine reaches RUN, so a point offered in the first cycle waits at the port.
A counter read gets ERROR while STATUS still shows the compute domain in reset, and is served afterwards.
A weight access gets ERROR until STATUS.idle reads 1, which follows the end of the initial clear.

After ``hresetn`` rises, a transfer whose address phase falls in the first four ``hclk`` cycles, while the internal reset is still active, is captured and held with wait states.
It is decided once the internal reset ends by the rules of any other transfer, so an aligned write to CTRL held this way takes effect.
A SHIFT or MASK write or a weight access held this way gets ERROR, because STATUS.idle reads 0 then.
The manager must drive IDLE transfers while ``hresetn`` is low.

Resets during host operations
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Operation
     - ``hresetn`` alone
     - ``rst_n`` alone
   * - weight commit (part-7 write)
     - The transfer is abandoned. Word w is either written with the full staging data or left unchanged, and no other word changes.
     - ERROR. Word w holds either its old or its new value, and no other word changes.
   * - weight part 0 to 6 write
     - The transfer is abandoned. The part being written may or may not be loaded, and the other parts keep their contents.
     - ERROR while the compute domain is in reset, and the staging register is unchanged.
   * - weight read
     - The transfer is abandoned. No word changes.
     - ERROR. No word changes.
   * - counter read
     - The transfer is abandoned.
     - ERROR. The counters restart from 0.

After either reset, a weight commit, weight read or counter read waits with wait states until both halves of the transfer between the clocks are idle.
