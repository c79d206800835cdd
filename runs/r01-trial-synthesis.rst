r01 Trial synthesis and power estimate at LAGS = 24
===================================================

Commit 75d7d53, ``make synth`` (ORFS, ``ABC_AREA = 1``, hierarchy kept), then
``scripts/power.sh`` on the synthesized netlist, which runs the testbench at gate level in
Verilator for the sustained, idle and partial cases and then OpenSTA at the typical corner
with that activity. The netlist has no parasitics and no clock tree, so the power figures are
estimates.

Cells
-----

Yosys reported 63,822 cells, of which 2,114 were buffers and 17 ties, so 61,691 logic cells.
A lag is 769 cells, and everything outside the 48 lags is about 24,800 logic cells (26,900
with buffers and ties), against the first estimate of 14,900. The excess is in the replica
path.

============================  ==========  ===========
Unit                          Cells       Estimate
============================  ==========  ===========
``cre_fir``                   9,956       4,000
``cre_beamformer``            4,482       2,500
``cre_normalizer`` direct     2,851       900
``cre_normalizer`` reflected  1,466 each  900 each
``cre_nco``                   1,387       600
``cre_lag``                   769         600
============================  ==========  ===========

So no value of ``LAGS`` from 16 to 32 comes near 32,000 cells. By the sizing rule ``LAGS``
would be 16 (about 51,000 cells) unless the partial load there exceeds 45%.

Power
-----

.. code-block:: text

   workload     std cells (mW)   ratio to full
   sustained    29.07
   idle          2.76             9.5%
   partial      16.47            56.7%

The breakdown by unit shows why the partial ratio is high. An active lag takes 0.34 mW and
a disabled one 8 uW, but the replica path runs in both workloads and takes about 12 mW, of
which the FIR is 6.3 mW and the beamformer 2.4 mW.

=================  ==============  ============
Unit               Sustained (mW)  Partial (mW)
=================  ==============  ============
``u_correlator``   17.2            4.76
``u_fir``          6.32            6.30
``u_beamformer``   2.40            2.48
``u_delay_line``   0.68            0.68
``u_direct``       0.55            0.55
=================  ==============  ============

With a shared part ``S`` of 12 mW and 0.34 mW a lag, the partial ratio is
``(S + 12 x 0.34) / (S + 2 LAGS x 0.34)``, which is 57% at 24 lags and still 48% at 32.
No ``LAGS`` in range meets 45%, and 24 misses the 50% target.

Decision
--------

Two changes followed. The beam and the FIR keep 8 bits instead of 12, since the replica ends
at 4 bits anyway, which cuts the FIR to about two thirds. ``LAGS`` moves to 32, the largest
accepted value and the only one that comes near 45% with the smaller front end. The
planned size is therefore ``LAGS = 32``, about 70,000 cells. Run r03 repeats the estimate on
that netlist.
