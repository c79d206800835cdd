r05 First routed pass and sign-off run
======================================

Commit 5bc20b4, the placed database of r04 taken through ``make cts``, ``make route`` and
``make final`` at 8 threads, then ``signoff run`` on the result (every check, both modes,
slow, typical and fast corners). The flow met its own timing at global route, and sign-off
then found the misses below. The post-route ECO tried on this database is run r06.

Flow
----

======================  =====================================================================
Stage                   Result
======================  =====================================================================
Clock tree (208 s)      309 gated roots, 10,389 sinks, 3,113 clock buffers (all buf_16).
                        ``clk`` arrivals within -0.28 to +0.27 ns of a 3.38 ns mean, port
                        registers within 0.05 ns. After repair setup +0.75 ns, hold +0.05 ns
Global route (467 s)    Overflow 0 (Metal2 51%, Metal3 45%, Metal4 8%, Metal5 6%). Setup
                        -1.43 ns before repair, +0.002 ns after, hold +0.05 ns at fast
Detailed route          15,271 markers, then 0 after five iterations and two antenna rounds
(1,817 s)
Extraction              Setup -0.30 ns at slow, hold -0.10 ns at slow and -0.05 ns at fast
======================  =====================================================================

Sign-off
--------

.. code-block:: text

   PASS  size bench coverage mutants gatesim equiv rtl placement macros grid routing antenna
         power ir drc lvs corners parasitics clocks sdc constrained exceptions goals
   drc   3 of 4 items passed, 2714 s
   fail  setup/func/slow_1p08V_125C: -1.0091 ns, u_delay_line/read_index[9]$_DFF_PN1_/Q to
         u_delay_line/u_buffer_gate.u_cell/GATE; 11 of 20746 endpoints miss, by 3.199 ns in all
   fail  hold/func/fast_1p32V_m40C: -0.05269 ns, scan_in[4] to u_core_reset.stage1$_DFF_PN0_/SCD
   fail  setup/shift/slow_1p08V_125C: -5.7156 ns, rst_n to u_bridge/u_core_reset_sync.stage1/D
   fail  slew/func/slow_1p08V_125C: 26 pins over; worst u_dump/u_sram[0].u_bank/u_macro/A_DIN[25]
         1.486 ns (at most 0.5952)
   fail  capacitance/func/slow_1p08V_125C: 10 pins over; worst u_dump/u_sram[1].u_bank/u_macro/
         A_DOUT[36] 88.25 fF (at most 64)
   fail  unlisted/func: 4308 crossings with no [[crossing]] entry
   fail  unread_input: paddr[0], paddr[1]
   ir    Percentage drop 0.07% (VDD), 0.06% (VSS), with ideal supplies on the TopMetal1 pins
   figures: synth_cells=72225 die_area_um2=3.4476e+06 cell_area_um2=1.471e+06
            wire_length_um=3.1886e+06 power_mw=47.063 setup_slack_ns=-5.7156 hold_slack_ns=-0.08867

Causes and next fixes
---------------------

The wires after extraction carry about 1.5 times the capacitance that global route estimated
on the long delay-line nets, so the delay-line clock-gate enable, which met at global route,
misses by 1 ns at sign-off, and the dump SRAM pins see slow edges and heavy loads. The next
run places the SRAM read flops at the pins by script, gives repair slew and capacitance
margins of about 30% and a setup margin at global route, and adds a scripted post-route ECO.
The shift-mode miss is the reset's path through the test-mode bypass into the bridge's
core-reset flag, which the shift constraints must bound like the function mode's. The scan
hold miss is at the start of chain 4, on the core reset synchronizer, whose clock comes late.
The chain will start elsewhere or get a hold margin. The clock tree used only buf_16 cells,
about 10% of the cell area, and r08 then used a buf_8 tree. The crossings and the unread
address bits are now listed in ``signoff/cre.toml``. The IR figure uses the block pins as
ideal supplies and so leaves out the chip's grid, whose share of the budget the integration
notes hand to the chip.

The fourth DRC item was a stale row of the pending list, and the deck's density rules were
not checked.

The sign-off power of 47.1 mW covers the whole block in the workload run, SRAMs and clock tree
included, with extracted parasitics. The KLayout deck found no marker. Not run here: the
project's power script on the routed netlist (the three workloads and their ratios), and
the current-density check.
