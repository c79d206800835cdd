r30 Release run of release 1.1
==============================

``make signoff`` from a clean checkout of commit 66b82e8, cloned beside the locked limits so
that sign-off's lock check runs, with ``build/`` linked to an empty folder and the Makefile's
eight layout threads. Commit 66b82e8 is e69edfe (run r29) with the ECO's extraction moved into
an OpenROAD session of its own (run record r29); no other build input differs. Nothing was
patched into the run's folder, and readings were taken from copies of its databases.

Flow up to the ECO
------------------

The placed database and the tree-stage database came out byte for byte equal to r29's (and so
to r22's and r28's), and so did the routed database and the final database of the routed block
(md5), so the tree-stage readings of run record r29 hold for this run: the clock-driver stop
passed on the six SRAM clock pins and seven moved clock pins, the SRAM clock taps lie 0.044 to
0.181 ns ahead of their 3.880 ns target, and the tree stage inserted 321 hold buffers.

ECO
---

The ECO read the figures of r29's ECO and of the trial of its fix to the picosecond, now with
its extractions in sessions of their own:

.. code-block:: text

   == routed, extracted
   worst slow max slack -2.457 ns at u_delay_line/g_bank[0].u_sram/u_macro/A_MEN
   worst slow min slack -0.194 ns at u_nco/rotated_q[6]$_DFF_PN0_/D
   worst fast min slack -0.061 ns at u_nco/rotated_q[6]$_DFF_PN0_/D
   == after ECO, extracted
   worst slow max slack 0.196 ns at u_beamformer/element_sum[31]$_DFF_PN0_/D
   worst slow min slack -0.222 ns at u_delay_line/read_issued[1]$_DFF_PN0_/D
   worst fast min slack -0.063 ns at u_delay_line/read_issued[0]$_DFF_PN0_/D
   == after the second repair, extracted
   worst slow max slack 0.206 ns at u_beamformer/element_sum[31]$_DFF_PN0_/D
   worst slow min slack 0.159 ns at u_delay_line/fetch_valid$_DFF_PN0_/D
   worst fast min slack 0.079 ns at u_regs/active_rhcp_lags[4]$_DFF_PN0_/D

The ECO's result keeps the router's patches (136,107 on 57,077 nets, against none in r29).
Its database differs from the trial's (md5), which had 136,111 patches; every timing figure
above is the same, and the cause of the difference was not looked for.

Hold buffers, counted as cells of the hold repair in each stage's database and classed by
``scripts/tree_breakdown.tcl`` on the final layout with sign-off's fast extraction:

================================  ======  =============  ======  =====
Class                             Tree    Global route   ECO     All
================================  ======  =============  ======  =====
Functional data                   103     17             43      163
Functional data, through logic    135     190            237     562
Clock-gate enables                1       1              1       3
Scan data                         78      37             64      179
Scan data, through logic          3       3              5       11
All                               320     248            350     918
================================  ======  =============  ======  =====

None sits at an SRAM input. The ECO's log counts 185 and 69 hold buffers in its two repairs,
while the database holds 350 more hold cells after the ECO than before it; the table counts the
database.

Sign-off
--------

``signoff run signoff/cre.toml --record`` inside ``make signoff``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  bench        15 of 15 items passed, 32 s
   PASS  placement    3 of 3 items passed, 36 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  antenna      1 of 1 items passed, 76 s
   PASS  grid         7 of 7 items passed, 90 s
   PASS  parasitics   3 of 3 items passed, 126 s
   PASS  electrical   19 of 19 items passed, 128 s
   PASS  corners      12 of 12 items passed, 134 s
   PASS  slack        39 of 39 items passed, 134 s
   PASS  crossings    8 of 8 items passed, 135 s
   PASS  macros       11 of 11 items passed, 136 s
   PASS  coverage     3 of 3 items passed, 142 s
   PASS  equiv        6 of 6 items passed, 154 s
   PASS  mutants      2 of 2 items passed, 226 s
   PASS  clocks       16 of 16 items passed, 244 s
   PASS  constrained  19 of 19 items passed, 244 s
   PASS  sdc          21 of 21 items passed, 245 s
   PASS  exceptions   3 of 3 items passed, 245 s
   PASS  gatesim      22 of 22 items passed, 342 s
   PASS  power        4 of 4 items passed, 382 s
   PASS  routing      6 of 6 items passed, 411 s
   PASS  rtl          6 of 6 items passed, 430 s
   PASS  ir           2 of 2 items passed, 552 s
   PASS  lvs          11 of 11 items passed, 618 s
   PASS  drc          3 of 3 items passed, 2082 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_sample=2 synth_cells=69641 die_area_um2=3.4476e+06 core_area_um2=3.3313e+06 cell_area_um2=1.3559e+06 wire_length_um=3.3835e+06 power_mw=33.686 period_ns=8.695 setup_slack_ns=0.20569 hold_slack_ns=0.078718 timed_endpoints=61689 exceptions=19 excepted_endpoints=21848 max_delays_ns=68.695
   SIGNOFF PASS cre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst slack of each mode and corner (sign-off's timing data), in ns:

==========  ===========  ===========  ===========  ===========  ===========  ===========
Mode        Setup slow   Setup typ.   Setup fast   Hold slow    Hold typ.    Hold fast
==========  ===========  ===========  ===========  ===========  ===========  ===========
``func``    +0.206       +3.403       +3.882       +0.141       +0.132       +0.079
``shift``   +0.478       +3.754       +5.546       +0.141       +0.132       +0.079
==========  ===========  ===========  ===========  ===========  ===========  ===========

Recovery at the slow corner is +0.769 ns. The ``func`` setup path at the slow corner runs from
``u_regs/active_rhcp_on`` to ``u_beamformer/element_sum[31]``; ``scripts/launch_skew.tcl`` on
this layout with sign-off's slow extraction reads the same launch and capture arrivals as on
r29's (+0.345 and -0.484 ns against the mean of 4.993 ns), so the analysis in run record r29
holds for the release. The ``shift`` setup path runs from ``u_bridge/host_address[8]`` to
``g_domain[1].count[1]``.

Clocks and electrical items, from sign-off's report:

* Port registers of ``clk`` within 0.068 ns of the 4.755 ns mean (``func``, slow), 0.082 ns
  (typical) and 0.103 ns (fast), bound 0.5 ns; in ``shift`` 0.474 ns (bound 1.2 ns). Port
  registers of ``pclk`` within 0.040 ns of the 0.846 ns mean.
* Clock-pin slew 133.79 ps at the typical corner (``u_delay_line/input_index[6]``, limit 150),
  no pin over.
* SRAM clock edge 0.328 ns slow, 0.236 ns typical and 0.188 ns fast (``g_bank[3]``; limits
  0.595, 0.476 and 0.38 ns).
* IR drop 0.053% on each rail (limit 3%). DRC clean in 2,082 s over 862 KLayout rules (density
  not checked by sign-off), LVS clean.
* Cells at synthesis 69,641, placed cells 80,974, utilization 54.5%.

Project checks and views
------------------------

Every project check of ``make signoff`` passed on the final layout and netlist, and ``make
signoff`` ended with exit status 0:

.. code-block:: text

   utilization 52.7% (cells 1277835 um2, macros 460579 um2, core less keep-out 3297442 um2)
   FLOORPLAN PASS
   SCAN SHIFT PASS: 10093 flops in eight chains
   gated flops: 9980 of 10093 (98.9%, at least 90%)
   accumulator flops: 2944, with 6 stages on every path: 2944
   XCHECK PASS: outputs known at 61 pclk and 139 clk edges, ID 0x43524520 (LAGS 32)
   DOMAIN PASS
   workload     std cells (mW)   SRAMs (mW)  annotated  bench
   sustained            34.503        0.108     100.0%  PASS
   idle                  4.384        0.002     100.0%  PASS
   partial              16.715        0.101     100.0%  PASS
   idle/full 12.7% (at most 15%), partial/full 48.4% (at most 50%)
   POWER PASS
   channel 0: 12 enabled lags, 20 disabled lags,  4524 nets examined, 0 toggles
   channel 1:  0 enabled lags, 32 disabled lags,  7239 nets examined, 0 toggles
   LAG TOGGLES PASS
   VDD worst 0.234 of its limit, on Metal1 at (453.5300, 835.0450) to (453.6700, 836.1200)
   CURRENT DENSITY PASS
   PIN CHECK PASS: 177 signal pins as in doc/integration_pins.rst
   ABSTRACT PASS: cre.lef matches 6_final.odb on 179 pins and the antenna areas of 177, with the keep-out and TopMetal2 free
   TIMING MODEL PASS: 56 figures of cre_slow_1p08V_125C.lib within 1.0 ps of flat timing
   TIMING MODEL PASS: 56 figures of cre_fast_1p32V_m40C.lib within 1.0 ps of flat timing

The idle share is 12.71% (4.384 of 34.503 mW) and the partial share 48.45%. The abstract,
with its antenna lines left out, equals release 1.0's (run r14's views) line for line; it
carries 178 antenna lines that 1.0's did not. The layout picture ``runs/routed.png`` was drawn
from this run's final database by ``make image``.

The testbench, the model and the test cases are those of release 1.0 (no difference from
commit f9365c8 in ``tb/``, ``model/`` and ``tests/``). Sign-off's bench passed its 15 items,
coverage read 98.5% of lines and 97.2% of branches, and the mutants 96.7% killed over all and
85% of the control set, the same figures as run r14, with the same four survivors listed in
sign-off's notes.

Release
-------

``signoff run signoff/cre.toml --release`` then ran in the same checkout, with an output folder
of its own so that it left the run's sign-off folder, which the views had read, as it was:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1125 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_sample=2 synth_cells=69641 die_area_um2=3.4476e+06 core_area_um2=3.3313e+06 cell_area_um2=1.3559e+06 wire_length_um=3.3835e+06 power_mw=33.686 period_ns=8.695 setup_slack_ns=0.20569 hold_slack_ns=0.078718 timed_endpoints=61689 exceptions=19 excepted_endpoints=21848 max_delays_ns=68.695
   SIGNOFF PASS cre: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff/pending`` was empty at commit 66b82e8, and ``runs/signoff.csv`` on ``main`` holds
the figures that this run's ``--record`` wrote. Release 1.1 is commit 66b82e8, signed off by
this run.

Against release 1.0
-------------------

======================================  ====================  ====================
Figure                                  1.0 (r14)             1.1 (r30)
======================================  ====================  ====================
Setup, ``func``, slow corner            +0.419 ns             +0.206 ns
Hold, slow / typical / fast             +0.068 / +0.094 /     +0.141 / +0.132 /
                                        +0.043 ns             +0.079 ns
Mean clock arrival, slow / fast         5.06 / 2.03 ns        4.755 / 1.896 ns
Hold buffers                            3,258                 918
Sustained power, standard cells         34.96 mW              34.50 mW
Idle share                              12.67%                12.71%
Partial share                           48.9%                 48.4%
Cells at synthesis                      70,886                69,641
Clock-pin slew, typical                 123 ps                133.8 ps
======================================  ====================  ====================

Setup and the idle share are worse than in 1.0. The setup cause is the launch clock of
``u_regs/active_rhcp_on``, analysed in run record r29; the idle share rose because full load
fell by 0.46 mW and idle by 0.05 mW.

Not checked
-----------

The stricter antenna reading of run record r14 was not repeated. The cause of the 96 hold cells
that the ECO's database holds beyond its log's count, and of the difference between this
run's ECO database and the trial's, was not looked for.
