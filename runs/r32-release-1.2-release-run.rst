r32 Release run of release 1.2
==============================

``make signoff`` from a clean checkout of commit 235807f, cloned beside the locked limits so
that sign-off's lock check runs, with ``build/`` linked to an empty folder and the Makefile's
eight layout threads. Commit 235807f is run r31's commit 27d1f60 (the write-race RTL, the
``write_race`` testbench run and the narrowed crossing entries) with the tree stage's late-gate
step (run record r31). Nothing was patched into the run's folder, and readings were taken from
copies of its databases. The flow reached the GDS in 2 h 49 min (placed at 14 min, tree 20 min,
routed 1 h 37 min, ECO 2 h 43 min). Run r31 ran beside it for its first 33 minutes, the CI
rehearsal of commit a3db03c during sign-off's DRC, and ``signoff run --release`` during the
project checks.

Flow up to the ECO
------------------

The tree stage matched the trial of run record r31 to the buffer: the two ``u_regs`` gates
moved, 13 setup buffers, setup +0.129 ns after the repair and 398 hold buffers. Global routing
then read setup at +0.203 ns after its repair, where r31 read -0.634 ns:

.. code-block:: text

   4_1_cts.log
   [INFO FLW-0713] u_regs/u_active_gate.u_cell CLK moved behind a buffer on delaynet_323_clk
   [INFO FLW-0713] u_regs/u_committed_gate.u_cell CLK moved behind a buffer on clknet_2_1_1_clk
   final |  0 |  10 |  13 | 0 | 10 | +0.0% |  0.129 | -21.8 |  0.0 | 1 | u_lhcp_gate.u_cell/GATE
   5_1_grt.log
   final |  0 |  78 | 112 | 0 | 58 | +0.1% |  0.203 | -21.9 |  0.0 | 0 | u_beamformer/element_sum\[31\]$_DFF_PN0_/D
   [INFO RSZ-0032] Inserted 101 hold buffers.

The first detailed route ended with 0 violations in 1,317 s.

ECO
---

.. code-block:: text

   == routed, extracted
   worst slow max slack -0.133 ns at u_delay_line/read_index[11]$_DFF_PN1_/D
   worst slow min slack 0.048 ns at u_rhcp/u_stepped_gate.u_cell/GATE
   worst fast min slack -0.083 ns at u_delay_line/g_bank[0].read_word[16]$_DFF_PN0_/SCD
   == after ECO, extracted
   worst slow max slack 0.397 ns at u_dump/bank_word[33]$_DFF_PN0_/RESET_B
   worst slow min slack 0.146 ns at u_dump/dump_read_done$_DFF_PN0_/SCD
   worst fast min slack 0.043 ns at u_dump/bank_word[37]$_DFF_PN0_/SCD
   == after the second repair, extracted
   worst slow max slack 0.571 ns at u_dump/handovers[4]$_DFFE_PN0P_/D
   worst slow min slack 0.143 ns at u_dump/dump_read_done$_DFF_PN0_/SCD
   worst fast min slack 0.079 ns at u_correlator/g_channel[1].g_lag[14].u_lag/shadow_out[24]$_DFF_PN0_/D

The first repair inserted 630 hold buffers by its log and routed 2,846 nets again, the second
10 and 447 nets. Hold cells counted by name in each stage's database:

================  ======  =============  ======  =====
Release           Tree    Global route   ECO     All
================  ======  =============  ======  =====
1.1 (r30)         320     248            350     918
1.2 (r32)         398     318            721     1,437
================  ======  =============  ======  =====

Global routing's log counts 101 hold buffers and the ECO's 640, against 318 and 721 cells in
the databases; the counts of the databases are the ones given. Of the 1,437, 668 drive an
``A1`` input inside ``u_correlator`` (the lags' shadow capture, where the fast corner's worst
hold path ends), 100 an ``A`` input there and 86 a scan input there, 105 a data input in
``u_delay_line`` and 125 inputs in ``u_dump``. Why the ECO pads the shadow capture more than in
r30 was not looked for.

Sign-off
--------

``signoff run signoff/cre.toml --record`` inside ``make signoff``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  placement    3 of 3 items passed, 94 s
   PASS  antenna      1 of 1 items passed, 95 s
   PASS  bench        16 of 16 items passed, 97 s
   PASS  grid         7 of 7 items passed, 149 s
   PASS  parasitics   3 of 3 items passed, 179 s
   PASS  electrical   19 of 19 items passed, 181 s
   PASS  crossings    10 of 10 items passed, 191 s
   PASS  slack        39 of 39 items passed, 197 s
   PASS  corners      12 of 12 items passed, 200 s
   PASS  macros       11 of 11 items passed, 205 s
   PASS  coverage     3 of 3 items passed, 209 s
   PASS  equiv        6 of 6 items passed, 224 s
   PASS  exceptions   3 of 3 items passed, 382 s
   PASS  constrained  19 of 19 items passed, 383 s
   PASS  clocks       16 of 16 items passed, 383 s
   PASS  sdc          21 of 21 items passed, 384 s
   PASS  mutants      2 of 2 items passed, 540 s
   PASS  gatesim      24 of 24 items passed, 611 s
   PASS  power        4 of 4 items passed, 626 s
   PASS  routing      6 of 6 items passed, 626 s
   PASS  ir           2 of 2 items passed, 926 s
   PASS  lvs          11 of 11 items passed, 1007 s
   PASS  rtl          6 of 6 items passed, 1037 s
   PASS  drc          3 of 3 items passed, 3082 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_sample=2 synth_cells=70697 die_area_um2=3.4476e+06 core_area_um2=3.3313e+06 cell_area_um2=1.3756e+06 wire_length_um=3.3444e+06 power_mw=33.089 period_ns=8.695 setup_slack_ns=0.57081 hold_slack_ns=0.078711 timed_endpoints=62652 exceptions=19 excepted_endpoints=22166 max_delays_ns=68.695
   SIGNOFF PASS cre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The bench check ran the twelve runs, ``write_race`` among them, on the release's RTL and its
gate-level twin. The crossing check judged the narrowed entries:

.. code-block:: text

   pass unlisted/func: 0 crossings with no [[crossing]] entry
   pass synchroniser/u_bridge.request: 1 crossings
   pass synchroniser/u_bridge.acknowledge: 1 crossings
   pass synchroniser/u_dump.host_owns: 1 crossings
   pass reset/rst_n: 2 crossings
   pass reset/presetn: 2 crossings
   pass reset/u_core_reset.stage2: 1 crossings
   pass qualified/u_bridge.host_address: 4861 crossings
   pass qualified/u_bridge.response_rdata: 33 crossings

Worst slack of each mode and corner (sign-off's timing data), in ns, with release 1.1's run r30
in brackets:

==========  ===============  ===============  ===============  ===============  ===============  ===============
Mode        Setup slow       Setup typ.       Setup fast       Hold slow        Hold typ.        Hold fast
==========  ===============  ===============  ===============  ===============  ===============  ===============
``func``    +0.571 (+0.206)  +3.317 (+3.403)  +3.799 (+3.882)  +0.143 (+0.141)  +0.139 (+0.132)  +0.0787 (+0.0787)
``shift``   +0.571 (+0.478)  +3.900 (+3.754)  +5.710 (+5.546)  +0.143 (+0.141)  +0.139 (+0.132)  +0.0787 (+0.0787)
==========  ===============  ===============  ===============  ===============  ===============  ===============

Recovery at the slow corner is +0.936 ns. The ``func`` setup path at the slow corner now runs
from ``u_bridge/host_address[10]`` to ``u_dump/handovers[4]``, the same in ``shift``; the paths
from ``u_regs`` into the beamformer's sums no longer limit. Fast hold is +0.078711 ns against
r30's +0.078718 ns, on a lag's shadow capture (``sum_q[1]`` to ``shadow_out[24]`` of lag 14).

Clocks and electrical items, from sign-off's report (release 1.1's r30 in brackets):

* Port registers of ``clk`` within 0.141 ns (0.068) of the 4.841 ns (4.755) mean at the slow
  corner in ``func``, 0.066 ns at typical and 0.069 ns at fast (mean 1.908 ns); in ``shift``
  0.711 ns (0.474, bound 1.2). Port registers of ``pclk`` within 0.038 ns of the 0.838 ns mean.
* Clock-pin slew 125.68 ps (133.79) at the typical corner (``u_delay_line/read_index[1]``,
  limit 150), no pin over, 10,253 clock pins of registers.
* SRAM clock edge 0.277 ns (0.328) slow, 0.201 ns (0.236) typical and 0.155 ns (0.188) fast
  (``g_bank[0]``; limits 0.595, 0.476 and 0.38 ns).
* IR drop 0.060% on each rail (0.053%). DRC clean in 3,082 s over 862 KLayout rules, with the
  CI rehearsal running beside it, LVS clean on 226,837 instances, 82,575 nets and 179 ports.
* Cells at synthesis 70,697 (69,641), 68,324 without buffers and ties.

Project checks and views
------------------------

``make signoff`` ended with exit status 2. Every project check passed but two:

.. code-block:: text

   utilization 53.2% (cells 1293332 um2, macros 460579 um2, core less keep-out 3297442 um2)
   FLOORPLAN PASS
   SCAN SHIFT PASS: 10253 flops in eight chains
   gated flops: 10140 of 10253 (98.9%, at least 90%)
   accumulator flops: 2944, with 6 stages on every path: 2944
   REFLECTED STAGES PASS
   XCHECK PASS: outputs known at 61 pclk and 139 clk edges, ID 0x43524520 (LAGS 32)
   DOMAIN PASS
   POWER FAIL: bench build, see /work/clean32/build/power/bench.log
   LAG TOGGLES FAIL: cannot read build/power/partial.saif
   VDD worst 0.153 of its limit, on Metal1 at (596.3500, 1092.4200) to (596.4500, 1091.9200)
   CURRENT DENSITY PASS
   PIN CHECK PASS: 177 signal pins as in doc/integration_pins.rst
   ABSTRACT PASS: cre.lef matches 6_final.odb on 179 pins and the antenna areas of 177, with the keep-out and TopMetal2 free
   TIMING MODEL PASS: 56 figures of cre_slow_1p08V_125C.lib within 1.0 ps of flat timing
   TIMING MODEL PASS: 56 figures of cre_fast_1p32V_m40C.lib within 1.0 ps of flat timing

The power check's gate-level bench build stopped at the script's 1,800 s time-out
(``make[2]: *** ... Terminated`` in its log, after about 155 of some 2,500 C++ files), while
``signoff run --release`` compiled its own gate-level benches and ran DRC beside it. The
lag-toggle check reads the activity of the power check's partial workload and failed because
the file was missing. With nothing beside it, a second build on the script's four jobs had
compiled 4 files after 12 minutes, so it was stopped, and commit e5da660 gives the build twelve
jobs and a time-out of 3,600 s, with nothing else changed. The power and lag-toggle checks were
then run again in the same checkout with that script, with nothing beside them. The build
spent about 20 minutes in Verilator and the two precompiled headers and 10 minutes on the C++
files, and the whole check took 44 min 34 s:

.. code-block:: text

   workload     std cells (mW)   SRAMs (mW)  annotated  bench
   sustained            33.887        0.108     100.0%  PASS
   idle                  4.205        0.002     100.0%  PASS
   partial              16.314        0.101     100.0%  PASS
   idle/full 12.4% (at most 15%), partial/full 48.1% (at most 50%)
   POWER PASS
   channel 0: 12 enabled lags, 20 disabled lags,  4560 nets examined, 0 toggles
   channel 1:  0 enabled lags, 32 disabled lags,  7293 nets examined, 0 toggles
   LAG TOGGLES PASS

================  =============  =============  =============
Workload          1.0 (r14)      1.1 (r30)      1.2 (r32)
================  =============  =============  =============
Sustained (mW)    34.96          34.50          33.89
Idle (mW)         4.43           4.38           4.21
Idle share        12.67%         12.71%         12.41%
Partial (mW)      17.09          16.72          16.31
Partial share     48.9%          48.4%          48.14%
================  =============  =============  =============

Power fell in every workload although the block holds 519 more hold cells than r30's; where
the saving comes from was not broken down. Sign-off's own power check read 33.09 mW on the
sustained workload (r30: 33.69 mW).

Release run
-----------

``signoff run signoff/cre.toml --release --out <own folder> -j 4`` in the same checkout,
started once ``--record`` had written ``runs/signoff.csv`` and while the project checks ran:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cre: 30 passed; not applicable: frozen, rebuilt, levels, faults

``runs/signoff.csv`` is the file that r32's ``--record`` wrote, and ``runs/routed.png`` was
drawn from this run's final database by ``make image``.
