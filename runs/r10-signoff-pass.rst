r10 Sign-off pass
=================

Commit c2b911d. The routed database of r09 (placement of r08, tree and routing of r09) taken
through the ECO again with the slow-edge buffers, its final report and GDS, then
``signoff run --record``, which wrote ``runs/signoff.csv`` (since rewritten by later runs). The project's checks then ran on
the final layout and netlist.

ECO
---

.. code-block:: text

   [INFO FLW-0703] Clock nets over fanout 8: 4 buffers added
   [INFO FLW-0704] ECO: 2 clock buffers upsized for sink slew
   [INFO FLW-0705] ECO: 10 drivers over 1.5 ns buffered
   [INFO RSZ-0032] Inserted 104 hold buffers.
   [INFO FLW-0702] ECO: 626 nets to route again

Sign-off
--------

.. code-block:: text

   PASS  lock design size bench structure placement antenna grid crossings equiv parasitics
         electrical coverage slack corners constrained clocks exceptions sdc macros lvs routing
         power gatesim ir rtl mutants drc goals
   slack      39 of 39 items; setup +0.429 ns, hold +0.002 ns
   clocks     clk port registers within 0.245 ns of the 3.176 ns mean (at most 0.5),
              pclk within 0.027 ns; clock-pin slew 131 ps at typical (at most 150)
   coverage   98.46% of lines, 97.07% of branches
   mutants    29 of 30 over all modules, 18 of 20 in control logic
   ir         0.05% on VDD and VSS, with the TopMetal1 pins as ideal supplies
   drc        3 of 3 items, 2,441 s
   figures: synth_cells=72673 cell_area_um2=1.406e+06 wire_length_um=3.235e+06 power_mw=38.425
   SIGNOFF PASS cre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Hold passes by 2 ps, the thinnest margin of the run. The SRAMs are clocked 0.2 to 0.65 ns
after the registers' mean (3.40 to 3.82 ns against 3.18 ns at the slow corner), where the tree
builder balanced them. The read paths keep 1.06 ns of setup slack and the SRAM inputs
0.96 ns, so no offset was set for them.

Project checks
--------------

==========================  ==========================================  ========
Check                       Result                                      Verdict
==========================  ==========================================  ========
Scan shift, final layout    8 chains, 10,078 flops, 0 mismatches        pass
Gated flops, final netlist  9,952 of 10,078 (98.7%)                     pass
Reflected stages            6 on every path to all 2,944 accumulators   pass
Four-state reset check      Control outputs known, ID read correct      pass
Utilization, placed         53.4% on 2144 x 1608 um                     pass
Disabled-lag toggles        0 in 11,656 nets of 52 disabled lags        pass
DC current density          worst 0.185 of the limit (VDD, Metal1)      pass
Idle power                  7.35 of 39.32 mW, 18.7% (at most 15%)       fail
Partial power               20.20 of 39.32 mW, 51.4% (at most 50%)      fail
==========================  ==========================================  ========

Power is standard-cell power at the typical corner with sign-off's extraction, from
gate-level runs of the final netlist. OpenSTA's ``read_saif`` stopped at the flattened net
names, which hold the divider, so ``scripts/power.tcl`` now reads the records itself and sets
each net's activity on its driver. Every one of the 82,479 driven nets was annotated. The
sustained figure with the SRAMs, 39.4 mW, is close to sign-off's 38.4 mW for its own run of
the workload.

Both ratios miss because of the clock tree. In the idle run the tree takes 4.56 of 7.35 mW:
2.09 mW in the clock buffers that run above the gates, 1.55 mW in 154 delay buffers that the
tree builder strings ahead of the ungated register branch to balance it against the gated
branches, and 0.23 mW in the 305 clock gates. Run r11 later found that only 24 of those delay
buffers sit ahead of the ungated flops. The same 1.55 mW runs in every workload. Without it
idle would be 15.3% and partial 49.4%, so the buffers above the gates must shrink
too. The next run must balance that branch with fewer and smaller delay cells or gate the
126 flops that sit on it, drive the upper tree with smaller buffers, and be judged on power
before routing.
