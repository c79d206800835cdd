r22 to r27 Clean runs of release 1.1 with the tree-stage fixes
===============================================================

r22 is ``make signoff`` from a clean checkout of commit c1dfeda, with ``build/`` linked to an
empty folder, the fixes of run record r21 in place and the four pending rows of the r20
candidate still in ``signoff/pending``. Sign-off failed hold on two delay-line flops and
clock-pin slew on three, both on nets that the ECO had changed, and it failed the electrical
check only on the stale pending row. Runs r23 to r27 were clean runs of the ECO fixes that
followed, each stopped by the next fix before it reached the ECO.

Tree stage and global route
---------------------------

The tree stage moved ``u_input.valid_q`` behind a buffer of its own and put each SRAM behind a
buf_8, and the new stop passed:

.. code-block:: text

   [INFO FLW-0713] u_input.valid_q$_DFF_PN0_ CLK moved behind a buffer on clknet_1_0_2_clk_regs
   [INFO FLW-0707] SRAM clocks on buffers of their own: 6, chain buffers removed: 18
   [INFO FLW-0712] Clock pin drivers: 7 moved clock pins on drivers of their own
   [INFO RSZ-0032] Inserted 321 hold buffers.

The figures at global route are from the routed guides' parasitics at the slow corner, read
the same way for r14's database.

======================================  ===================  ===================
Stage                                   r14                  r22
======================================  ===================  ===================
Tree: hold buffers                      1,849                321
Tree: hold cells on the sample inputs   73                   72
Tree: setup after repair                +0.068 ns            +0.072 ns
Global route: SRAM clock edges          0.047 to 0.071 ns    0.036 to 0.158 ns
Global route: mean clock arrival        4.981 ns             4.556 ns
Global route: delay-line clock spread   1.420 ns             1.680 ns
Global route: setup endpoints, worst    36, -1.072 ns        116, -2.101 ns
Global route: setup after repair        +0.201 ns            -0.20 ns
Global route: hold buffers              987                  31
Detailed route                          0 violations         0 violations
======================================  ===================  ===================

The spread is that of the 383 delay-line flops, without the SRAMs. The worst endpoints at
global route were the delay line's ``read_index`` and then the beamformer's ``element_sum``,
launched from ``u_regs`` late on the ungated registers' branch.

ECO and sign-off
----------------

The ECO moved the sample stream's data gate once more, on sign-off's extraction of the routed
block, and repaired setup to +0.350 ns and hold with 199 buffers:

.. code-block:: text

   [INFO FLW-0704] ECO: 27 clock buffers upsized for sink slew
   [INFO FLW-0708] ECO: 4 buffers added behind slow clock nets
   [INFO FLW-0713] u_input.u_data_gate.u_cell CLK moved behind a buffer on delaynet_86_clk
   [INFO FLW-0705] ECO: 21 drivers over 1.5 ns buffered
   [INFO RSZ-0032] Inserted 199 hold buffers.
   [INFO FLW-0702] ECO: 1243 nets to route again
   == after ECO, extracted
   worst slow max slack 0.362 ns at u_direct/power_low$_DFF_PN0_/D
   worst slow min slack -0.091 ns at u_delay_line/read_issued[1]$_DFF_PN0_/D
   worst fast min slack -0.036 ns at u_delay_line/read_issued[0]$_DFF_PN0_/D

Sign-off (``signoff run signoff/cre.toml --record``) then gave:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed
         fail pending/*: nothing fails under the pending row cre:electrical: remove the row
   OPEN  slack        33 of 39 items passed
         fail hold/func/slow_1p08V_125C: -0.15554 ns (at least 0), u_delay_line/read_index[12]$_DFF_PN1_/Q to u_delay_line/read_issued[1]$_DFF_PN0_/D; 2 of 20539 endpoints miss
         fail hold/func/typ_1p20V_25C: -0.051862 ns (at least 0), ... to u_delay_line/read_issued[0]$_DFF_PN0_/D; 2 of 20539 endpoints miss
         fail hold/func/fast_1p32V_m40C: -0.023367 ns (at least 0), ... to u_delay_line/read_issued[0]$_DFF_PN0_/D; 1 of 20539 endpoints miss
   OPEN  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 152.03 ps (at most 150), u_delay_line/input_index[9]$_DFF_PN0_/CLK; 3 of 10093 pins over
   SIGNOFF FAIL cre (not signed off): 26 passed; failed: electrical; open: slack, clocks

Every real electrical item passed. The SRAM clock edge was 0.235 ns at the slow corner at
worst (``g_bank[2]``, limit 0.595 ns), against 1.585 ns in r20. The port registers were within
0.229 ns of the mean of 4.756 ns in ``func`` and 0.473 ns in ``shift``. Setup was +0.024 ns at
the slow corner (``u_direct/out_i[0]`` to ``power_low``), +3.35 ns at typical and +3.83 ns at
fast, and +0.498 ns in ``shift``. DRC was clean in 2,475 s, LVS clean and IR drop 0.055%.

Cause
-----

Two things left the ECO's figures short of sign-off's. Its repair sees the new and changed nets
without routes, and once they were routed the read_issued flops lost 0.17 ns of hold and the
three sinks of one split clock net came out at 152 ps at typical. Its own extraction after
routing uses the kit's nominal rules, while sign-off scales their capacitance by 1.12 at the
slow corner and 0.88 at the fast corner, so the ECO read setup 0.34 ns better than sign-off
(+0.362 against +0.024 ns).

Commit 87496ea split the ECO into two sessions (``flow/eco.tcl`` and
``flow/eco_routed.tcl``), which run r28 then put back into one. The second repair reads the first one's extraction with capacitance scaled as sign-off scales it, upsizes
clock buffers, hierarchical names included, and repairs setup to 0.40 ns by sizing and pin
swaps and hold to 0.10 ns, then routes its changes. The clock-slew upsizing leaves the SRAM
clock pins out, since their limit is 0.595 ns and in r22 it had made four SRAM clock buffers
buf_16, which cost 0.1 mW in every workload. The runs were:

=====  =======  ==================================================================  =============
Run    Commit   Change                                                              Stopped at
=====  =======  ==================================================================  =============
r23    ff00825  second hold and clock-slew repair on the nominal extraction         tree stage
r24    4cd6c77  second repair on the scaled extraction, with setup                  tree stage
r25    fe554bd  placement estimates under that extraction                           tree stage
r26    f58539a  SRAM clock pins left out of the upsizing                            tree stage
r27    87496ea  second repair in a session of its own, hierarchical clock buffers   tree stage
=====  =======  ==================================================================  =============

r23 was stopped when r22's setup figure showed that its second repair had to cover setup. The
trials of r24's and r25's ECO on r22's block stopped with RSZ-0074, and so did the first trial
of r27's, in the buffering moves of the setup repair:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_beamformer/_6158_/Y' and net 'u_beamformer/_1348_' at grid (255600, 241200): found route to 1 pins, expected 2

The same trials showed that the scaled extraction reads r22's block exactly as sign-off did
(setup +0.024 ns, hold -0.156 ns slow and -0.023 ns fast). With sizing and pin swaps alone the
second repair took setup to +0.260 ns and hold to its margin with 32 buffers on r22's block,
before its routing. Commit 857d380 carries that repair into run r28.

Not checked
-----------

r23 to r27 produced no figures of their own, since their stages up to the ECO were r22's. The
tree stage of each printed the same hold-buffer count as r22's (321), except r26, which was
stopped inside it.
