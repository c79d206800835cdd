r03 Power estimate at LAGS = 32 with the 8-bit beam
===================================================

Commit ff1474e, ``make synth`` and ``scripts/power.sh`` as in r01. The bench passed on the
gate-level netlist in all three workloads. No parasitics and no clock tree, so the figures
are estimates.

Yosys reported 72,231 cells, with 2,265 buffers and 17 ties, so 69,949 logic cells. The FIR
fell from 9,956 to 6,860 cells and the direct normalizer from 2,851 to 1,956.

.. code-block:: text

   workload     std cells (mW)   ratio to full
   sustained    27.39
   idle          2.86            10.4%
   partial      12.50            45.6%

The partial load lands 0.6 points above the 45% of the sizing rule (design review, row 1)
and 4.4 points below the 50% target. ``LAGS`` is already at the top of its accepted range, so it stays at 32.
Note that the clock tree, which is not in this netlist, runs in every workload and will
raise both ratios a little. The figures are taken again with parasitics and the tree after
routing.
