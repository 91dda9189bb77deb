R5: first full pass to GDS and whole sign-off
=============================================

Commit fd2a9f9 (flow), RTL as of fa0854e and testbench as of e4f78aa. ``make clean && make
signoff`` on 23 December from 00:05 to 00:34 (28 minutes: synthesis to views about 2.5 minutes,
own checks about 1 minute, sign-off 1,476 s on four threads). An earlier run on the same files
gave the same figures, so the flow repeats exactly.

Three faults found on the way were fixed before this run. Port pins sat half outside the die,
which left an ECO's router unable to reach them (``RCX-0577`` on the following extraction); they
now end on the die edge. Sign-off's electrical check found 38 ports meeting logic without a
buffer; placement now buffers every port and keeps each such buffer through repair, because the
repair after ``buffer_ports`` had removed the one buffer on ``hwdata[7]``. The crossing and
structure checks listed 551 crossings and 18 unread inputs without an entry; the sign-off
configuration now names each crossing's scheme and each unread input with its reason.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 177 s
   PASS  equiv        6 of 6 items passed, 205 s
   PASS  crossings    15 of 15 items passed, 402 s
   PASS  routing      6 of 6 items passed, 483 s
   PASS  slack        45 of 45 items passed, 602 s
   PASS  power        4 of 4 items passed, 623 s
   PASS  ir           2 of 2 items passed, 859 s
   PASS  gatesim      24 of 24 items passed, 1106 s
   PASS  drc          3 of 3 items passed, 1348 s
   PASS  mutants      2 of 2 items passed, 1476 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN pfe (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed except the record, which compares the figures with ``runs/signoff.csv`` and
had no row yet. The worst paths:

.. code-block:: text

   setup/func/SS   +46.9 ps  u_requant.u_unit_low.sum_scale[3] to u_requant.u_unit_low.product_low[29]
   hold/func/FF    +11.4 ps  haddr[8] to u_ahb_regs.capture_addr[8]
   removal/shift/FF +10.9 ps hresetn to u_reset_fabric.clear_stage[0]
   setup/shift/SS  +615.6 ps u_engine.host_data[203] to u_ahb_regs.hrdata[11]

The loop report of the routed layout, with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup at SS
     - Hold at FF
   * - depth-test loop (``u_binning.update_word``)
     - +208.7 ps (cell 636 ps, wire 6 ps)
     - +37.7 ps (cell 52 ps, wire 0 ps)
   * - accumulate loop (``u_lane.acc``)
     - +82.3 ps (cell 767 ps, wire 2 ps)
     - +35.4 ps (cell 50 ps, wire 0 ps)
   * - weight bus from the capture flops
     - +681.9 ps (cell 141 ps, wire 3 ps)
     - +14.9 ps (cell 40 ps, wire 1 ps)

Both loops are almost all cell delay. The capture flops at the macro and the register stage in
each lane group keep the 256-bit bus and the input byte's fanout out of the accumulate loop.

Other figures: clock skew 10.7 ps and insertion 200 to 210 ps at SS for ``clk``, port skew
5.5 ps, clock slew 28.5 ps at TT; die 191.97 x 143.91 um, utilization 55.4%, cell area 7,597 um2,
47,782 placed cells (42,001 from synthesis), SLVT 5.4% of cells; power 45.98 mW at TT on the
workload (20.21 mW in the macros), static IR drop 1.21% on VDD and 1.20% on VSS; 286 mm of wire,
0 router violations, 0 DRC markers.

A trial with hold margins of 5 ps in place of 15 and 10 ps saved 734 of 3,559 hold cells but cut
the extracted hold slack from +11.6 to +6.7 ps, so the margins stayed. The scan hops average
1.7 um and 73% of them join flops on one clock leaf, so a new chain order would not save hold
cells either.

The ECO stage was run on this layout to test it: 45 hold buffers and 14 rerouted nets, 0
violations. Sign-off does not use it, because the routed layout passes without it.
