Runs
====

Bantry-CRE was built in a series of runs, from the first trial synthesis to the sign-off of
releases 1.0, 1.1 and 1.2 from clean checkouts, and each row here is a run
that decided something. Each
has a run record of its own, except r02, whose figures are only those in the row. Timing is
at the slow corner in ``func`` with 5% OCV and 3% uncertainty, from the flow's own timer
(ideal clocks before the tree) unless marked as sign-off's, whose WNS is the worst of setup
and recovery. Hold is the worst of the slow and fast corners. Area is the standard-cell area
without macros, placed unless marked. Blank cells were not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (mm2)
   * - r01 trial synthesis, ``LAGS = 24``
     - 75d7d53
     - synthesis
     -
     -
     -
     -
     -
     - 0.97 (synthesis)
   * - r02 first placement, ``LAGS = 24``, no scan
     - 75d7d53
     - detailed placement
     - +0.90
     - 0.00
     - -0.71
     - 0.099 (placer)
     -
     - 1.06
   * - r03 synthesis and power estimate, ``LAGS = 32``, 8-bit beam
     - ff1474e
     - synthesis
     -
     -
     -
     -
     -
     - 1.12 (synthesis)
   * - r04 placement, ``LAGS = 32``, full scan, 2144 x 1608 um
     - 8e8c41d
     - detailed placement
     - +0.86
     - 0.00
     - -0.58
     - 0.10 (placer)
     -
     - 1.30
   * - r05 first routed pass, sign-off run
     - 5bc20b4
     - GDS, sign-off
     - -1.009 (sign-off)
     - -3.20
     - -0.089 slow, -0.053 fast
     - 0
     - 0 (router and KLayout deck)
     - 1.47 (sign-off)
   * - r06 post-route ECO on the r05 database
     - a520964
     - ECO, GDS
     - -0.016 (flow extraction)
     - -0.02
     - +0.049
     - 0
     - 0 (router)
     -
   * - r07 SRAM pins and margins, stopped in the clock tree step (RSZ-3009)
     - 462db2f
     - clock tree
     - +0.64 (placed)
     - 0.00
     - -1.03 (at the tree)
     -
     -
     - 1.30
   * - r08 SRAM pins, buf_8 tree, ECO, sign-off run
     - 8e63fda
     - ECO, GDS, sign-off
     - -0.074 (sign-off)
     - -0.07
     - +0.032 (sign-off)
     - 0
     - 0 (router and KLayout deck)
     - 1.41 (sign-off)
   * - r09 ECO on sign-off's extraction, sign-off run
     - d9a57ea
     - ECO, GDS, sign-off
     - met (sign-off)
     - 0.00
     - met (sign-off)
     - 0
     - not run
     -
   * - r10 slow-edge buffers in the ECO, SIGNOFF PASS
     - c2b911d
     - ECO, GDS, sign-off
     - +0.429 (sign-off)
     - 0.00
     - +0.002 (sign-off)
     - 0
     - 0 (router and KLayout deck)
     - 1.41 (sign-off)
   * - r11 clock domains, lag groups and buf_4 tree, judged at the tree stage
     - 518809d
     - clock tree, gate-level power
     - +0.05
     - 0.00
     - 0.00
     -
     -
     - 1.35 (with the tree)
   * - r12 clean ``make signoff`` of the clock-domain change
     - 518809d
     - ECO, GDS, sign-off (stopped after ``clocks`` failed)
     - met (sign-off)
     - 0.00
     - met (sign-off)
     - 0
     - not run
     - 1.41 (sign-off)
   * - r13 ECO fixes for clock-pin slew and port arrival, SIGNOFF PASS, power met
     - 07cb525
     - ECO, GDS, sign-off, project checks, views
     - +0.349 (sign-off)
     - 0.00
     - +0.043 (sign-off)
     - 0
     - 0 (router and KLayout deck)
     - 1.41 (sign-off)
   * - r14 clean ``make signoff`` of release 1.0, SIGNOFF PASS, every project check passes
     - f9365c8
     - ECO, GDS, sign-off, project checks, views, release run
     - +0.349 (sign-off)
     - 0.00
     - +0.043 (sign-off)
     - 0
     - 0 (router and KLayout deck)
     - 1.41 (sign-off)
   * - r15 breakdown of r14's layout: tree levels, delay buffers, hold buffers by class, FIR
     - f9365c8
     - analysis of r14's databases
     -
     -
     -
     -
     -
     -
   * - r16 tree-stage attempts for release 1.1, two of eleven kept
     - 8300f3e and trial settings
     - clock tree (one attempt to global routing)
     - -0.053 (attempt I)
     -
     -
     -
     -
     -
   * - r17 first clean run of release 1.1, stopped at global-route congestion
     - 4bfe7df
     - global routing
     - -0.033 (after repair)
     - -0.1
     -
     - GRT-0116 after repair
     -
     -
   * - r18 clean run of release 1.1, stopped in the ECO at the port registers' clock arrival
     - 0f2ddae
     - routing, ECO repair
     - +0.110 (ECO, sign-off's extraction)
     - 0.00
     - +0.080 (ECO)
     - 0
     - 0 (router)
     -
   * - r19 ECO with the port registers aligned to sign-off's mean, stopped at sign-off's slack
     - eb75007 (r18's routed block)
     - ECO, sign-off
     - -0.535 (sign-off)
     - -1.24
     - -0.799 (sign-off)
     - 0
     -
     -
   * - r20 ECO with buffered port-clock moves and sign-off, release 1.1 candidate, not signed off
     - 6d5e9f0 (r18's routed block)
     - ECO, GDS, sign-off, project checks
     - -0.523 (sign-off)
     - -1.20
     - -0.804 (sign-off)
     - 0
     - 0 (router and KLayout deck)
     - 1.36 (sign-off)
   * - r21 tree-stage trials of SRAM clock buffers and port-register alignment, buf_8 and alignment kept
     - c1dfeda (r18's placement)
     - tree
     - +0.187
     - 0.00
     - +0.050
     -
     -
     -
   * - r22 clean run with the SRAM clock buffers, port alignment in the tree and fixed pins; sign-off missed hold and clock-pin slew
     - c1dfeda
     - ECO, GDS, sign-off, project checks, views
     - +0.024 (sign-off)
     - 0.00
     - -0.156 (sign-off)
     - 0
     - 0 (router and KLayout deck)
     - 1.35 (sign-off)
   * - r23 to r27 clean runs of the ECO fixes, each stopped by the next (run record r22)
     - ff00825 to 87496ea
     - tree
     -
     -
     -
     -
     -
     -
   * - r28 clean run with the two-session ECO, stopped by DRT-1010 in the second session
     - 857d380
     - ECO, first session
     - +0.196 (ECO, scaled extraction)
     -
     - -0.222 (ECO, scaled extraction)
     - 0
     -
     -
   * - r29 release run of the one-session ECO, stopped after sign-off failed routing (the ECO's extraction dropped the router's patches)
     - e69edfe
     - ECO, GDS, sign-off up to DRC
     - +0.206 (sign-off)
     -
     - +0.079 (sign-off)
     - 0
     - 19,124 (sign-off's routing check)
     -
   * - r30 release run of release 1.1: SIGNOFF PASS, every project check, views, then --release PASS
     - 66b82e8
     - ECO, GDS, sign-off, project checks, views, release
     - +0.206 (sign-off)
     - 0.00
     - +0.079 (sign-off)
     - 0
     - 0 (router and KLayout deck)
     - 1.36 (sign-off)
   * - r31 clean run of the write-race RTL, stopped in detailed routing once the late-gate change had shown its worth
     - 27d1f60
     - global route
     - -0.634 (global route, after repair)
     - -24.4
     - +0.050
     - 0
     -
     -
   * - r32 release run of release 1.2: SIGNOFF PASS, views, --release PASS; power and lag toggles passed on a second run after a build time-out
     - 235807f
     - ECO, GDS, sign-off, project checks, views, release
     - +0.571 (sign-off)
     - 0.00
     - +0.079 (sign-off)
     - 0
     - 0 (router and KLayout deck)
     - 1.38 (sign-off)
