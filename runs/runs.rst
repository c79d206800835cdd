Runs
====

One row per run that decided something. Timing is at the slow corner in ``func`` with 5% OCV
and 3% uncertainty, from the flow's own timer (ideal clocks before the tree). Area is the
placed standard-cell area without macros. Blank cells were not reached.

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
