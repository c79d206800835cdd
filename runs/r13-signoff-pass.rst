r13 Sign-off pass with both power ratios met
============================================

Commit 07cb525, ``make signoff`` in the checkout of r12 after the ECO fixes. The configuration
change of those commits is comment-only, but it made every stage look stale to make, so
synthesis, the floorplan and placement ran again and came out byte-identical to r12's
(``md5sum`` of ``2_floorplan.odb`` and ``3_place.odb``). The tree, routing and the ECO
parasitics of r12 were kept (``make -o``), and the run rebuilt the ECO, the final report
and GDS, the sign-off run with ``--record``, every project check and the views.

ECO
---

.. code-block:: text

   [INFO FLW-0704] ECO: 19 clock buffers upsized for sink slew
   [INFO FLW-0708] ECO: 0 buffers added behind slow clock nets
   [INFO FLW-0706] ECO: u_input.valid_q$_DFF_PN0_ clock moved to clknet_1_0_2_clk_regs
   [INFO FLW-0707] ECO: 1 of 73 port registers moved towards the mean arrival of 5.140 ns
   [INFO FLW-0705] ECO: 10 drivers over 1.5 ns buffered
   [INFO RSZ-0032] Inserted 376 hold buffers.
   [INFO FLW-0702] ECO: 2204 nets to route again

Sign-off
--------

.. code-block:: text

   PASS  lock design size bench placement structure antenna grid parasitics electrical
         coverage corners slack crossings macros equiv mutants constrained clocks exceptions
         sdc gatesim power routing ir rtl lvs drc goals
   slack      39 of 39 items; recovery +0.349 ns and setup +0.419 ns (func, slow),
              hold +0.043 ns (fast)
   clocks     clk port registers within 0.196 ns of the 5.056 ns mean (at most 0.5),
              pclk within 0.037 ns; clock-pin slew 123 ps at typical (at most 150)
   coverage   98.48% of lines, 97.18% of branches
   mutants    29 of 30 over all modules, 17 of 20 in control logic
   ir         0.068% on VSS, 0.062% on VDD, with the TopMetal1 pins as ideal supplies
   drc        3 of 3 items, 2,589 s; lvs 227,329 instances, 84,605 nets, 179 ports
   figures: synth_cells=70886 die_area_um2=3.4476e+06 cell_area_um2=1.4056e+06
            wire_length_um=3.2564e+06 power_mw=34.128 setup_slack_ns=0.34947
            hold_slack_ns=0.043173
   SIGNOFF PASS cre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The tree's insertion delay is 5.06 ns at the slow corner on average, against 3.18 ns in r10,
because buf_4 is slower than buf_8 and the lag groups add a gate level. The port budgets
follow the mean arrival, so the ports do not see it, and the skew between the shallow and the
deep branches was left to the tree builder's balancing and to hold repair.

Power
-----

``scripts/power.sh`` on the final netlist with sign-off's typical extraction:

.. code-block:: text

   workload     std cells (mW)   SRAMs (mW)  annotated  bench
   sustained            34.963        0.108     100.0%  PASS
   idle                  4.432        0.002     100.0%  PASS
   partial              17.090        0.101     100.0%  PASS
   idle/full 12.7% (at most 15%), partial/full 48.9% (at most 50%)
   POWER PASS

=====================================  =================  =================
Clock tree, standard cells (mW)        r10                r13
=====================================  =================  =================
Sustained                              14.76              10.46
Idle                                   4.56               2.67
Partial                                8.35               5.44
Above the first gate, every workload   3.96               2.27
=====================================  =================  =================

The partial ratio rose from 48.7% at the tree stage (r11) to 48.9% after routing. The tree
above the first gates, the FIR (3.9 mW) and the input port's buffers (0.6 mW) are now the
largest shared items. By unit the breakdown follows r11's, with the beamformer at 0.005 mW
and the reflected normalizers at 0.004 mW or less in idle.

Project checks
--------------

Every project check of ``make signoff`` passed on the final layout and netlist. This run was
not one command from a clean checkout, because it reused r12's checkout and its views were
written by a separate ``make views``. Run r14 repeated it from a clean checkout of the
release commit.

==========================  ==========================================  ========
Check                       Result                                      Verdict
==========================  ==========================================  ========
Floorplan, placed           53.2% utilization on 2144 x 1608 um         pass
Scan shift, final layout    8 chains, 10,093 flops, 0 mismatches        pass
Gated flops, final netlist  9,980 of 10,093 (98.9%)                     pass
Reflected stages            6 on every path to all 2,944 accumulators   pass
Four-state reset check      Control outputs known, ID read correct      pass
Domain clocks, RTL          Every domain stood still 32 cycles after    pass
                            its last trigger in all four cases
Power                       Idle 12.7%, partial 48.9% of 34.96 mW       pass
Disabled-lag toggles        0 in 11,759 nets of 52 disabled lags        pass
DC current density          worst 0.183 of the limit (VSS, Metal1)      pass
==========================  ==========================================  ========

Views
-----

The ``views`` step at the end of ``make signoff`` began to rebuild the tree, because the
``-o`` options that kept the earlier stages of this run do not reach a sub-make and the
placement had been rebuilt after the tree. It was stopped before it wrote any routed or ECO
result, and ``make views`` then ran on its own with the same options. It wrote the GDS, the
abstract, both timing models, both netlists, both SPEF files and both SDC files into
``build/cre/views/``, and its checks passed:

.. code-block:: text

   ABSTRACT PASS: cre.lef matches 6_final.odb on 179 pins, with the keep-out and TopMetal2 free
   TIMING MODEL PASS: 56 figures of cre_slow_1p08V_125C.lib within 1.0 ps of flat timing
   TIMING MODEL PASS: 56 figures of cre_fast_1p32V_m40C.lib within 1.0 ps of flat timing

Release run
-----------

``signoff run signoff/cre.toml --release --out build/signoff_release`` on commit a37a0bc,
whose design, flow and checks are those of 07cb525, with ``signoff/pending`` empty:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cre: 30 passed; not applicable: frozen, rebuilt, levels, faults

The kit's extra rules are not run for a release of over 10,000 cells. ``make ci`` on a clean
clone of commit f8cbab2 with an empty HOME ended with exit 0 in about 24 minutes.
