r04 Placement at LAGS = 32 with full scan
=========================================

Commit 8e8c41d, ``make place`` (ORFS, 4 threads) on the outline of 2144 x 1608 um, then ``make
check-floorplan``, ``make scan-shift``, ``make gated-flops``, ``make reflected-stages`` and
``signoff run signoff/cre.toml --early`` on the placed database. Timing is the flow's own at
the slow corner in ``func``, with ideal clocks, placement parasitics, 5% OCV and 3%
uncertainty.

The outline follows from the area of a placement with scan on the earlier 1948 x 1461 um
outline. Scan flops and the scan-enable tree add
about 14% to the standard cells, and the placed cells and SRAMs take 1.76 mm2, so 53%
needs 3.31 mm2 of core outside the keep-out.

.. code-block:: text

   utilization 53.2% (cells 1295195 um2, macros 460579 um2, core less keep-out 3297442 um2)
   FLOORPLAN PASS
   SCAN SHIFT PASS: 10078 flops in eight chains
   gated flops: 9952 of 10078 (98.7%, at least 90%)
   accumulator flops: 2944, with 6 stages on every path: 2944
   worst slack max 0.86   tns max 0.00   worst slack min -0.58   tns min -37.23
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed

The worst setup path runs from the beamformer's I/Q phase flop, through five buffers of its
fanout, into the 19-bit element sum (7.19 ns arrival against 8.05 ns required). The
accumulate loops of the lags have about 2 ns to spare. Hold misses (-0.58 ns) sit on the
SRAM inputs and are left to the repair after the clock tree, as planned. The gated-flop
share and the stage count were taken on the synthesized netlist, before scan.

Two earlier placements at ``LAGS = 32`` on the 1948 x 1461 um outline, run before this one
and given no run number, read +1.03 ns at 58.9% utilization before scan and +1.12 ns at
64.9% with scan. Scan therefore costs no setup at this stage.
Not run here: clock tree, routing and everything after, power with parasitics.
