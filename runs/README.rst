Runs
====

One row for each run that decided something. Slack figures are setup at SS and hold at FF with
extracted parasitics once the layout is routed, and with ideal clocks before. Each run's record is
in the file named in its first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``r01_trial_synthesis``
     - working tree after de83219
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 42,010 cells
   * - ``r02_placed_timing``
     - working tree after de83219
     - global placement
     - +21.9 ps
     - 0
     - not timed
     - n/a
     - n/a
     - 7,095.5 um2 cells, 53.04%
   * - ``r03_back_half_trial``
     - working tree after fa0854e
     - GDS (copy)
     - +32.6 ps
     - 0
     - +10.1 ps
     - 0
     - 0 (router)
     - not recorded
   * - ``r04_rtl_signoff``
     - 99e7c20
     - RTL and bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``r05_first_full_pass``
     - fd2a9f9
     - GDS, whole sign-off
     - +46.9 ps
     - 0
     - +10.9 ps
     - 0
     - 0
     - 7,597 um2 cells, 55.4%
   * - ``r06_record``
     - fd2a9f9
     - sign-off, recorded
     - +46.9 ps
     - 0
     - +10.9 ps
     - 0
     - 0
     - 7,597 um2 cells, 55.4%
   * - ``r07_release``
     - b1b76ff
     - clean rebuild, SIGNOFF PASS
     - +46.9 ps
     - 0
     - +10.9 ps
     - 0
     - 0
     - 7,597 um2 cells, 55.4%
   * - ``r08_gated_trial``
     - working tree after c30d9bf
     - GDS, whole sign-off
     - +41.0 ps
     - 0
     - +8.0 ps
     - 0
     - 0
     - 7,147 um2 cells
   * - ``r09_record``
     - working tree, RTL and flow as in 50c2a5f
     - sign-off, recorded
     - +79.0 ps
     - 0
     - +6.5 ps
     - 0
     - 0
     - 6,855 um2 cells
   * - ``r10_release``
     - e5c3c37
     - clean rebuild, SIGNOFF PASS, release
     - +79.0 ps
     - 0
     - +6.5 ps
     - 0
     - 0
     - 6,855 um2 cells
   * - ``r11_gather_delay_cases``
     - c7818d7
     - RTL and bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``r12_release``
     - 35ad37d
     - sign-off and release 1.1, DRC draws
     - +37.4 ps
     - 0
     - +8.5 ps
     - 0
     - 0 markers
     - 6,985 um2 cells
   * - ``r13_release``
     - 5e9e8e8
     - release 1.2, metal change on the base of 1.1, DRC draws
     - +37.4 ps
     - 0
     - +8.9 ps
     - 0
     - 0 markers
     - 6,985 um2 cells
   * - ``r14_release``
     - 017d82e
     - release 1.2.1, release 1.2 kept as an ECO on the frozen design, both sign-offs
     - +37.4 ps
     - 0
     - +8.9 ps (frozen +8.5 ps)
     - 0
     - 0 markers
     - 6,985 um2 cells
   * - ``r15_release``
     - dbd6c55
     - release 1.3, all layers rebuilt with the keep-out's band and the LEF open in the square
     - +53.3 ps
     - 0
     - +9.4 ps
     - 0
     - 0 markers
     - 6,989 um2 cells
   * - ``r16_release``
     - 856d3fa
     - release 1.4, all layers closed at 1.2 GHz, signed off at 1.1 and 1.2 GHz
     - +109.1 ps (1.1 GHz), +33.1 ps (1.2 GHz)
     - 0
     - +11.1 ps
     - 1 track on 1 M5 edge over the adjusted capacity, none over the physical
     - 0 markers
     - 7,052 um2 cells
   * - ``r17_release``
     - 05f1480
     - release 1.5, power recovered at both grades (35.72 and 38.85 mW), function and pins unchanged
     - +110.5 ps (1.1 GHz), +34.5 ps (1.2 GHz)
     - 0
     - +8.2 ps
     - 1 track on 1 edge over the adjusted capacity, none over the physical
     - 0 markers
     - 6,982 um2 cells
   * - ``r18_release`` (trials 0 to 2 in it)
     - 0897329
     - release 1.6: ``pfe_compact`` at 1.1 GHz in 163.08 x 122.85 um (70%, -27.5% of die, 35.30 mW), ``pfe`` as release 1.5
     - +45.5 ps (``pfe_compact``); ``pfe`` as R17
     - 0
     - +11.7 ps
     - first routes 4 edges 1 track over the adjusted capacity, none after repair, none over the physical
     - 0 markers
     - 6,885 um2 cells, 20,034 um2 die
   * - ``r19_release`` (trials 1 to 4 in it)
     - 6a3f866
     - release 1.7: ``pfe_m128`` at 1.1 GHz, each image bank in two 128-word memories, in ``pfe``'s outline and pins (36.43 mW); ``pfe`` and ``pfe_compact`` as releases 1.5 and 1.6
     - +51.7 ps (``pfe_m128``); the others as R17 and R18
     - 0
     - +7.7 ps
     - 0 edges over the adjusted capacity, before and after repair
     - 0 markers
     - 6,916 um2 cells, 27,626 um2 die
   * - ``r20_release``
     - b66ab36
     - release 1.8: three RTL faults mended (drain flush, macros in scan shift, register copies under a fabric reset), ID 0x5046_0014, every macro laid out again (35.57, 38.68, 35.41 and 36.35 mW)
     - +111.9 ps (``pfe``, 1.1 GHz), +35.9 ps (1.2 GHz), +50.2 ps (``pfe_compact``), +42.9 ps (``pfe_m128``)
     - 0
     - +9.5 ps (worst, ``pfe_m128``)
     - ``pfe``: 2 edges 1 track over the adjusted capacity after repair, ``pfe_m128`` none after repair, ``pfe_compact`` none; none over the physical
     - 0 markers
     - 6,941, 6,905 and 6,955 um2 cells
